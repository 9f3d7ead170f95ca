# Antenna repair on the global routes

source flow/route_common.tcl
load_design $build/5_1_grt_repair.odb
set block [ord::get_db_block]
set_global_routing_layers

# Start only from a global route without overflow and with setup nearly met
set congestion_report $build/reports/congestion_5_1_grt_repair.rpt
if {![grt::have_routes]} {
  error "5_1_grt_repair.odb holds no global routes"
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global route overflows, see $congestion_report"
}
propagate_clocks
estimate_parasitics -global_routing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Worst setup slack at global route: %.3f ns" $worst]
if {$worst < $::env(ROUTE_START_SLACK)} {
  error [format "worst setup slack %.3f ns is below %.3f ns, so detailed routing would not pay" $worst \
    $::env(ROUTE_START_SLACK)]
}

# Repair antennas on the global routes, with diodes alone
# In run14 the repair also moved 233 route segments to higher layers (jumpers), and the incremental global route
# after the diodes' legalization then ended with overflow (GRT-0116), with Metal4 and Metal5 given to the router
# in full.
set before [cell_names]
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only

# Legalize the diodes inside the fences, and start only from a global route that is still clean
global_route -start_incremental
fence_new_cells $before
clear_fences
global_connect
detailed_placement
check_placement
set antenna_congestion_report $build/reports/congestion_5_2_antennas.rpt
file delete $antenna_congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $antenna_congestion_report
if {[file exists $antenna_congestion_report] && [file size $antenna_congestion_report] > 0} {
  error "the global route overflows after the antenna repair, see $antenna_congestion_report"
}

save_stage 5_1_antennas
