# Trial (closure_run24.rst, section The route's last violations): the detailed router run once more on a routed
# database whose antenna rounds left violations.
# make run-script SCRIPT=runs/trial_route_again.tcl BUILD=<scratch folder> PROBE_DB=<5_2_route.odb> OUT_DB=<new .odb>
set ::env(FLOW_BUILD) [file dirname $::env(OUT_DB)]
source flow/route_common.tcl
load_design $::env(PROBE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts [format "Detailed route again took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "Detailed route violations: $violations"
check_antennas -report_file [file rootname $::env(OUT_DB)]_antennas.rpt
write_db $::env(OUT_DB)
