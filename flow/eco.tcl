# Hold repair on the routed database
#
# Hold is repaired on the extracted routes at both corners. The new buffers and the cells that legalization moves are
# routed again incrementally, and every other wire stays as the detailed route left it.

source flow/route_common.tcl
load_design $build/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the extracted routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/5_3_eco_before.spef
read_spef $build/reports/5_3_eco_before.spef
propagate_clocks
report_clock_slack "Routed, extracted, before the ECO"

# Record each cell's master and position
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [cell_names]

# Repair hold at both corners; setup is left as it is
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 75 -verbose
fence_new_cells $before
clear_fences
global_connect

# Only the new and the resized cells may move: every other cell is locked while they are legalized, so that its
# wires stay as they are (in the dry run on run18q's routes, 383 new buffers moved 2,123 cells and 4,057 nets)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off each net whose pins were added, resized or moved, so that the router lays them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, $changed cells new, resized or moved,\
  [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the touched nets in detail
set drc_report $build/reports/5_3_eco_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts [format "ECO detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "ECO detailed route violations: $violations"

# Time the result, extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/5_3_eco_after.spef
read_spef $build/reports/5_3_eco_after.spef
report_clock_slack "Routed, extracted, after the ECO"

save_stage 5_3_eco
