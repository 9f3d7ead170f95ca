# Trial (closure_run25.rst, section The route's last violations): the nets of the shorts that the detailed route
# left are routed again with Metal4 blocked over the SRAM banks, on run24's route. Run on run24's 5_2_route.odb, it
# ended worse (18 violations after 4 iterations, against 4), and the flow does not use it.
# make run-script SCRIPT=runs/trial_reroute_blocked.tcl BUILD=<scratch folder> PROBE_DB=<5_2_route.odb>
#   PROBE_DRC=<its DRC report> OUT_DB=<new .odb>
set ::env(FLOW_BUILD) [file dirname $::env(OUT_DB)]
source flow/route_common.tcl
# Number of violations in a detailed router's report
proc route_violations {drc_report} {
  set file [open $drc_report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  return $violations
}

# Route again the signal nets of the shorts left in a detailed router's report, with Metal4 blocked over the SRAM
# banks while they route. A bank's LEF blocks Metal4 only in part: its VSS! and VDD! pins run upright on Metal4 in
# gaps of its obstruction that leave 0.26 um beside them, less than a Metal4 wire and its spacing.
# Run24's last violations were such shorts, each within 7 um of a bank's pin edge: u_imem/net12818 on Metal4 over a
# VSS! pin of IMEM bank 3, and in its respin u_dmem/held_write over one of DMEM bank 2. No signal pin of a bank is
# on Metal4, so the blockage takes no pin access away. The blockages are removed again before the database is written.
# Returns the violations left.
proc reroute_shorts {drc_report} {
  set block [ord::get_db_block]
  set file [open $drc_report]
  set text [read $file]
  close $file
  set nets {}
  foreach {all kind sources} [regexp -all -inline {violation type: (\S+)\s+srcs:([^\n]*)} $text] {
    if {$kind ne "Short"} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  puts "Nets of shorts to route again: [lmap net $nets {$net getName}]"
  if {![llength $nets]} {
    return [route_violations $drc_report]
  }
  set layer [[ord::get_db_tech] findLayer Metal4]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Metal4 blocked over [llength $blockages] banks"
  set_global_routing_layers
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # The incremental global route takes a net whose pins changed
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  # The detailed router takes its layers from here, without the global router's layer above Metal5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set start [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  puts [format "Route of the shorts' nets took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set violations [route_violations $drc_report]
  puts "Violations after the route of the shorts' nets: $violations"
  return $violations
}

load_design $::env(PROBE_DB)
set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
file copy -force $::env(PROBE_DRC) $drc_report
set violations [reroute_shorts $drc_report]
puts "Detailed route violations: $violations"
check_antennas -report_file [file rootname $::env(OUT_DB)]_antennas.rpt
write_db $::env(OUT_DB)
