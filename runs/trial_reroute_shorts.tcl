# Trial (closure_run24.rst, section The route's last violations): the nets of the shorts that the detailed route
# left are taken off and routed again, with new global routes, while every other wire stays. The first try of this
# script left out the set_routing_layers after the global route, and its detailed route used TopMetal1.
# make run-script SCRIPT=runs/trial_reroute_shorts.tcl BUILD=<scratch folder> PROBE_DB=<5_2_route.odb>
#   PROBE_DRC=<its DRC report> OUT_DB=<new .odb>
set ::env(FLOW_BUILD) [file dirname $::env(OUT_DB)]
source flow/route_common.tcl
load_design $::env(PROBE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layers

# The signal nets named by a short in the report
set file [open $::env(PROBE_DRC)]
set text [read $file]
close $file
set names {}
foreach {all name} [regexp -all -inline {net:([^ \n]+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$name ni $names} { lappend names $name }
}
puts "Nets to route again: $names"
if {![llength $names]} { error "no signal net in [set ::env(PROBE_DRC)]" }

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  # Mark the net as changed for the incremental global route by taking its pins off and putting them back
  set iterms [$net getITerms]
  foreach iterm $iterms { $iterm disconnect }
  foreach iterm $iterms { $iterm connect $net }
}
global_route -end_incremental -allow_congestion
# the detailed router takes its layers from here, without the global router's layer above the top signal layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts [format "Detailed route of the short nets took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "Detailed route violations: $violations"
check_antennas -report_file [file rootname $::env(OUT_DB)]_antennas.rpt
write_db $::env(OUT_DB)
