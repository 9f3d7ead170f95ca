# Detailed route

source flow/route_common.tcl
load_design $build/5_1_antennas.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "5_1_antennas.odb holds no global routes"
}

# The detailed router takes its layers from set_routing_layers; the global router's extra layer above Metal5 has no
# capacity and carries no guide.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail
set drc_report $build/reports/5_2_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1
puts [format "Detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Keep the routes of the main passes, so that a failed antenna round costs only that round
save_stage 5_2_route_passes

# Repair antennas left by the detailed routes, then route again
# repair_antennas places its diodes legally itself. No further legalization runs: in run18r one moved routed cells
# up to 148 um off their wires, and the round's detailed route then stopped with DRT-0206 (checkConnectivity) after
# the 3.4 h of the main passes.
antenna_rounds $::env(DRT_ANTENNA_ROUNDS) $drc_report
check_antennas -report_file $build/reports/5_2_route_antennas.rpt

# Count what is left
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "Detailed route violations: $violations"
report_design_area

save_stage 5_2_route
