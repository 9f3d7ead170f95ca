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

# Drop each cell made since the names in old were taken that overlaps a core's fence without belonging to its group
# (fence_new_cells joins only cells that carry that core's signals alone, and the placed-design check allows only a
# fence's own group in it). Moving such a cell would need legalization, which moves routed neighbours off their
# wires. The nets of dropped diodes keep their antenna violations.
proc drop_stray_cells {old} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
  }
  set dropped 0
  foreach inst [$block getInsts] {
    if {[dict exists $old [$inst getName]]} continue
    set box [$inst getBBox]
    foreach {fence group} $fences {
      if {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] && [$box yMin] < [$fence yMax] &&
          [$fence yMin] < [$box yMax] && [$inst getGroup] ne $group} {
        odb::dbInst_destroy $inst
        incr dropped
        break
      }
    }
  }
  puts "New cells dropped from fences that they may not sit in: $dropped"
}

# Repair antennas left by the detailed routes, then route again
# repair_antennas places its diodes legally itself. No further legalization runs: in run18r one moved routed cells
# up to 148 um off their wires, and the round's detailed route then stopped with DRT-0206 (checkConnectivity) after
# the 3.4 h of the main passes.
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  set before [cell_names]
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  fence_new_cells $before
  drop_stray_cells $before
  check_placement
  set start [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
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
