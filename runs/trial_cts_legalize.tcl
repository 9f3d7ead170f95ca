# Trial: where the tree stage's first setup repair loses its gains in legalization
# make run-script SCRIPT=runs/trial_cts_legalize.tcl BUILD=<folder whose flow/ holds 4_0_tree.odb>

source flow/route_common.tcl
load_design $build/4_0_tree.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
estimate_parasitics -placement
report_clock_slack "Trial: after the tree"

# Repair setup as the tree stage does
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} -skip_buffer_removal \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS) -max_utilization 70
remove_rebuffer_chains
repair_design -max_utilization 70
estimate_parasitics -placement
report_clock_slack "Trial: after the first repair, before legalization"

# Note where every cell stands
set block [ord::get_db_block]
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getLocation]
}

# Write the worst path before legalization
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $build/reports/trial_legalize_before.rpt

# Legalize in the stage's three steps, measuring each
fence_new_cells $before
set step_positions {}
proc moved {label} {
  global block start before
  set new_count 0
  set old_count 0
  set new_sum 0.0
  set old_sum 0.0
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)]} continue
    lassign $start($name) x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {[ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    if {$distance < 0.01} continue
    if {[dict exists $before $name]} {
      incr old_count
      set old_sum [expr {$old_sum + $distance}]
    } else {
      incr new_count
      set new_sum [expr {$new_sum + $distance}]
    }
    if {$distance > 20} {
      lappend far [list $distance $name [[$inst getMaster] getName] [expr {[dict exists $before $name] ? "old" : "new"}]]
    }
  }
  puts [format "TRIAL %s: %d new cells moved (mean %.1f um), %d old cells moved (mean %.1f um), %d moved over 20 um" \
    $label $new_count [expr {$new_count ? $new_sum / $new_count : 0}] $old_count \
    [expr {$old_count ? $old_sum / $old_count : 0}] [llength $far]]
  foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
    puts [format "TRIAL   %7.1f um  %-60s %-22s %s" {*}$item]
  }
}
clear_fences
moved "after clear_fences"
estimate_parasitics -placement
report_clock_slack "Trial: after clear_fences"
global_connect
detailed_placement
moved "after detailed_placement"
estimate_parasitics -placement
report_clock_slack "Trial: after detailed_placement"

# Cells of the worst path after legalization, with their moves
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $build/reports/trial_legalize_after.rpt
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![info exists start([$inst getName])]} continue
  lassign $start([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "TRIAL path %-60s %-20s moved %7.1f um %s" [get_full_name $pin] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
    [expr {[dict exists $before [$inst getName]] ? "" : "new"}]]
}
