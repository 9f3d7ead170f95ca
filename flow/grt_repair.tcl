# Repair on the global routes

source flow/route_common.tcl
load_design $build/5_1_grt.odb
set block [ord::get_db_block]
set_global_routing_layers
set_dont_use $::env(REPAIR_DONT_USE)
propagate_clocks
estimate_parasitics -global_routing
set start [clock seconds]

# Nets with more loads than the fanout limit, antenna diodes aside
# The timer's own count (sta::max_fanout_violation_count) crashes in CheckFanouts::check on this design.
proc nets_over_fanout {} {
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
        incr loads
      }
    }
    incr over [expr {$loads > $::env(MAX_FANOUT)}]
  }
  return $over
}

# Print the drive violations and the slack on the global routes
proc report_repair {title} {
  puts [format "\n%s (%.1f min)" $title [expr {([clock seconds] - $::start) / 60.0}]]
  puts "Slew violations: [sta::max_slew_violation_count]"
  puts "Capacitance violations: [sta::max_capacitance_violation_count]"
  puts "Nets over the fanout limit: [nets_over_fanout]"
  report_clock_slack $title
}

# Legalize the cells made since the names in old were taken, and route their nets again
proc legalize_and_route {old report} {
  fence_new_cells $old
  clear_fences
  global_connect
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend placed $inst {*}[$inst getLocation]
    }
  }
  detailed_placement -incremental
  check_placement

  # Measure how far the legalizer took new and old cells, and name the five farthest
  set moves {}
  foreach kind {new old} {
    set total($kind) 0.0
    set moved($kind) 0
  }
  foreach {inst x y} $placed {
    lassign [$inst getLocation] legal_x legal_y
    set distance [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
    if {$distance == 0} continue
    set kind [expr {[dict exists $old [$inst getName]] ? "old" : "new"}]
    set total($kind) [expr {$total($kind) + $distance}]
    incr moved($kind)
    set group [$inst getGroup]
    lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] $kind \
      [expr {$group eq "NULL" ? "no region" : [$group getName]}] [microns $x] [microns $y]]
  }
  foreach kind {new old} {
    puts [format "%s cells moved in legalization: %d, %.1f um on average" [string totitle $kind] $moved($kind) \
      [expr {$moved($kind) ? $total($kind) / $moved($kind) : 0.0}]]
  }
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
    puts [format "  %.1f um: %s (%s, %s, %s) from %.1f %.1f" {*}$move]
  }
  file delete $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set overflow [expr {[file exists $report] && [file size $report] > 0}]
  puts "Global route overflow: [expr {$overflow ? "yes, see $report" : {none}}]"
  estimate_parasitics -global_routing
}

report_repair "Before repair on the global routes"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# Repair slew, capacitance and fanout
# The drive limits keep a margin here, since run21b's sign-off read 2,433 pins over their slew limit at the slow
# corner on the extracted routes where this stage had left 8.
# The drive, setup and hold repairs share one legalization, since every legalization of run18's fences cost 0.2 to
# 0.8 ns of setup, whether it placed 358 new cells or only made room for 74 resized ones. The incremental global
# route is opened ahead of the repairs, so that the resizer routes every net it changes before it times it again.
global_route -start_incremental
set before [cell_names]
repair_design -max_utilization 70 -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
report_repair "After the drive repair"

# Repair setup, leaving the chains of rebuffer cells in place
# Their removal, as in the placement stages, left the merged nets without routes, and the next repair_design stopped
# on RSZ-0074 (a route to 1 of 5 pins).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} -skip_buffer_removal \
  -max_iterations $::env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose
repair_design -max_utilization 70 -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
report_repair "After the setup repair"

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70 -verbose
report_repair "After hold repair, before legalization"
legalize_and_route $before $build/reports/congestion_5_1_grt_legal.rpt
report_repair "After legalization"

# Repair the drive on the legal positions
global_route -start_incremental
set before [cell_names]
repair_design -max_utilization 70 -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
legalize_and_route $before $build/reports/congestion_5_1_grt_repair.rpt
report_repair "After the drive repair on the legal positions"

# Repair setup on the legal positions by sizing and pin swaps alone, then hold
# The buffered setup repair above reached -0.681 ns in run25p, and its legalization took 0.37 ns of it (-1.051 ns):
# 412 new cells moved 15.0 um on average, some wire buffers up to 355 um off a bank. Sizing and swaps add no cell, so
# only the resized cells and the hold repair's few new ones need room. On run25p's repaired global routes this round
# took -1.051 ns to -0.762 ns after its legalization (TNS -1,072 to -741 ns), with hold met at both corners and 8 new
# cells (runs/trial_grt_sizing.tcl).
global_route -start_incremental
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -skip_buffer_removal \
  -max_iterations $::env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose
report_repair "After sizing and swaps on the legal positions"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70 -verbose
legalize_and_route $before $build/reports/congestion_5_1_grt_sizing.rpt

report_repair "After repair on the global routes"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_clock_arrivals {clk fab_clk}

save_stage 5_1_grt_repair
