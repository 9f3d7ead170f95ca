# Detailed route

source flow/route_common.tcl
load_design $build/5_1_grt.odb
set block [ord::get_db_block]
set_global_routing_layers

# Start only from a global route without overflow and with setup nearly met
set congestion_report $build/reports/congestion_5_1_grt.rpt
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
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

# Route in detail
set drc_report $build/reports/5_2_route_drc.rpt
set start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
puts [format "Detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Repair antennas left by the detailed routes, then route again
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  set before [cell_names]
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  fence_new_cells $before
  clear_fences
  detailed_placement
  set start [clock seconds]
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  puts [format "Antenna round %d, detailed route took %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
}
check_antennas -report_file $build/reports/5_2_route_antennas.rpt

# Count what is left
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "Detailed route violations: $violations"
report_design_area

save_stage 5_2_route
