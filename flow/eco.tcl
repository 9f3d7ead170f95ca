# Timing, drive and antenna ECO on the routed database
#
# The extracted routes are timed, and the drive limits, setup (by sizing and pin swaps alone) and hold at both
# corners are repaired on them. The new and resized cells and the cells that legalization moves are routed again
# incrementally, every other wire stays as the detailed route left it, and the antenna violations left after that are
# repaired in further rounds.

source flow/route_common.tcl
load_design $build/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)

# Time the routes extracted by eco_extract.tcl
# The extraction reorders the wires, and the detailed router then reads the wires that start on a bank's pin or a
# port off the track grid as non-orthogonal (DRT-1010), so it runs in a session of its own.
read_corner_spef $build/reports/5_3_eco_before.spef
propagate_clocks

proc report_eco {title} {
  puts "\n$title"
  puts "Slew violations: [sta::max_slew_violation_count]"
  puts "Capacitance violations: [sta::max_capacitance_violation_count]"
  report_clock_slack $title
}
report_eco "Routed, extracted, before the ECO"

# Run one repair command; a repair that stops keeps what it changed, and the stop is printed and counted
set ::eco_stops 0
proc eco_repair {name args} {
  set start [clock seconds]
  if {[catch {{*}$args} message]} {
    incr ::eco_stops
    puts "ECO: $name stopped: $message"
  }
  puts [format "ECO: %s took %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
  report_eco "After $name"
}

# Record each cell's master and position, and each net's pins
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort $pins]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}
set before [cell_names]

# The drive limits keep a margin, since run21b's sign-off read 2,433 pins over their slew limit at the slow corner
# where the repair on its global routes had left 8. Sign-off's slow corner takes the extraction's capacitance times
# 1.12. The ports get the buffers that sign-off wants between each port and its logic. Setup is repaired by sizing and pin swaps alone: a setup repair
# with buffering on run21b's routed database stopped on RSZ-0074 (a net's global route reached 1 of its 5 pins).
# ECO_REPAIRS names the repairs that run, in this order
global_route -start_incremental
set repairs $::env(ECO_REPAIRS)
if {"ports" in $repairs} {
  eco_repair "port buffers" buffer_ports -inputs -outputs -max_utilization 75
}
if {"drive" in $repairs} {
  eco_repair "drive repair" repair_design -max_utilization 75 -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_SLEW_MARGIN)
}
if {"setup" in $repairs} {
  eco_repair "setup repair" repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_buffer_removal \
    -max_iterations $::env(ECO_SETUP_ITERATIONS) -max_utilization 75 -verbose
}
if {"hold" in $repairs} {
  eco_repair "hold repair" repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 75 -verbose
}
fence_new_cells $before
# Only the new cells are moved out of fences that they do not belong to. Run22's ECO attempts moved every cell so,
# and 35 antenna diodes that sat in fences went up to 234 um from their nets.
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
if {[dict size $new_cells]} {
  clear_fences $new_cells
}
global_connect

# Only the new and the resized cells may move: every other cell is locked while they are legalized, so that its
# wires stay as they are (in the dry run on run18q's routes, 383 new buffers moved 2,123 cells and 4,057 nets)
# Against the attempt that left every cell free (run22, ECO attempt 3 in runs/closure_run23.rst), this keeps the
# moves to the changed cells: there, 3,559 unchanged cells moved and nets of 0.2 to 0.3 pF opened in the resync
# window, and setup fell to -9.280 ns.
set proposed [dict create]
foreach inst [$block getInsts] {
  dict set proposed [$inst getName] [$inst getLocation]
}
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

# Report how far legalization took the new and resized cells from where the repair put them
set moves {}
set far 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $proposed $name]} continue
  lassign [dict get $proposed $name] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
  if {$distance == 0} continue
  incr far [expr {$distance > 20}]
  lappend moves [list $distance $name [[$inst getMaster] getName]]
}
puts "ECO: [llength $moves] cells moved in legalization, $far of them over 20 um"
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
  puts [format "  %.1f um: %s (%s)" {*}$move]
}

# A resized cell that found room only far from where the repair put it goes back to its old size and place, and the
# cells that moved are legalized again with the rest locked. In run22's ECO attempt 2, registers sized up went up to
# 205 um from their loads and clock leaves.
# A new buffer that went so far is taken out again: in attempt 4 of that record, a drive buffer that the
# legalization took far drove 404 fF on the worst path.
set reverted {}
set dropped {}
foreach move $moves {
  lassign $move distance name master_now
  if {$distance <= $::env(ECO_REVERT_DISTANCE)} continue
  if {![dict exists $placed $name]} {
    if {[string match sg13g2_buf_* $master_now]} {
      lappend dropped $name
    }
    continue
  }
  lassign [dict get $placed $name] master x y orient
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $master} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend reverted $inst
}
# remove_buffers with no name strips every buffer, the clock tree's too, so it runs only with names
if {[llength $dropped]} {
  remove_buffers {*}$dropped
}
puts "ECO: [llength $dropped] new buffers over $::env(ECO_REVERT_DISTANCE) um from their place taken out"
if {[llength $reverted]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $reverted && [dict exists $placed [$inst getName]]} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $placed [$inst getName]] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
puts "ECO: [llength $reverted] resized cells over $::env(ECO_REVERT_DISTANCE) um from their place went back to\
  their old size"

# Take the wires off each net whose pins were added, resized, moved or swapped, and off each new net, so that the
# router lays them again. The pin swaps of the setup repair leave cells in place, and a first run that took the wires
# off the nets of changed cells alone missed 455 such nets.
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
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} continue
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr rewired
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, $changed cells new, resized or moved,\
  $rewired more nets with new pins or new, [dict size $touched] nets to route again, $::eco_stops repair commands\
  stopped"
global_route -end_incremental -allow_congestion

# Route the touched nets in detail, then repair the antenna violations left
set drc_report $build/reports/5_3_eco_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts [format "ECO detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
save_stage 5_3_eco_routed
antenna_rounds $::env(ECO_ANTENNA_ROUNDS) $drc_report
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "ECO detailed route violations: $violations"

save_stage 5_3_eco

# Time the result, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/5_3_eco_after.spef
read_corner_spef $build/reports/5_3_eco_after.spef
report_eco "Routed, extracted, after the ECO"
