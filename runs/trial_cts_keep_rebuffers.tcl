# Trial (run18r's record, section The tree stage's repair): flow/cts.tcl with remove_rebuffer_chains left out.
# make run-script SCRIPT=runs/trial_cts_keep_rebuffers.tcl BUILD=<folder whose flow/ holds 3_5_detail.odb>
# Clock tree

source flow/route_common.tcl
load_design $build/3_5_detail.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set before [cell_names]

# Build the trees of clk and fab_clk
# Liberty's fanout limit of 8 binds the tree too, hence the leaf clusters of 8. The clock gates and the SRAMs go on a
# tree of their own, and small clusters there narrowed the spread of the gated registers from 0.57 to 0.38 ns.
# The clock nets get no non-default rule. The global router drops such a rule on a congested net and then starts its
# extra iterations again, which it did 15 times in 20 minutes on run10's tree; with the rules cleared, four
# iterations took 75 s.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -repair_clock_nets -apply_ndr none

# Give each spare flop a leaf of its own where the tree left it on a branch
# The tree builder put 8 of run13's 16 spare flops on clk on nets that also drive further tree buffers. A spare flop
# that an ECO takes needs about a leaf's clock delay, so such a flop gets a leaf buffer of its own on the same branch.
# A leaf is a clock net driven by a tree buffer whose loads drive no further clock net of more than one pin.
proc tree_leaf {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set branch [$inst findITerm X]
    if {$branch ne "NULL" && [$branch getNet] ne "NULL" && [llength [[$branch getNet] getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]}]
}
proc hang_spares_on_leaves {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [set clock_pin [$inst findITerm CLK]] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [tree_leaf $net]} continue
    incr count
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name clkbuf_spare_$count -net_name clknet_spare_$count
    set leaf [$clock_pin getNet]
    $leaf setSigType CLOCK
    puts "Spare flop [$inst getName] on [$net getName] gets leaf [$leaf getName]"
  }
  puts "Spare flops given a leaf of their own: $count"
}
hang_spares_on_leaves

# Legalize the clock buffers
fence_new_cells $before
clear_fences
detailed_placement
check_placement

# Count the port budgets from the legal tree
propagate_clocks
estimate_parasitics -placement

# Delay the register tree to the gated branches
# The tree builder balances the clock gates and the SRAMs as sinks of a tree of their own, leaving out the delay of
# the gate and of its subtree, so the ungated registers arrive about 0.4 ns early. Buffers in front of the register
# tree's root close that gap at the slow corner. They are placed with the repair cells.
set before [cell_names]
set free {}
set gated {}
foreach pin [lindex [clock_sinks clk] 0] {
  if {[behind_gate $pin]} {
    lappend gated $pin
  } else {
    lappend free $pin
  }
}
proc register_gap {} {
  global free gated
  set late [lindex [dict get [arrival_spread $gated clk] slow] 2]
  set early [lindex [dict get [arrival_spread $free clk] slow] 2]
  set gap [expr {$late - $early}]
  puts [format "Gated registers against ungated ones: %+.3f ns" $gap]
  return $gap
}
set gap [register_gap]
if {$gap > 0} {
  set root_input [get_pins clkbuf_regs_0_clk/A]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $root_input -buffer_name clkbuf_regs_delay_0
  estimate_parasitics -placement
  set step [expr {$gap - [set gap [register_gap]]}]
  set more [expr {min(round($gap / $step), $::env(CTS_MAX_DELAY_BUFFERS))}]
  for {set count 1} {$count <= $more} {incr count} {
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $root_input -buffer_name clkbuf_regs_delay_$count
  }
  estimate_parasitics -placement
  register_gap
}

puts "\nClock arrivals after the tree"
report_clock_arrivals {clk fab_clk}
report_clock_slack "After the tree"
save_stage 4_0_tree

# Repair setup
# Without buffer removal, since in run9 this step removed and inserted the same buffers on one endpoint for over 3,000
# iterations without a gain.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} -skip_buffer_removal \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS) -max_utilization 70 -verbose
puts "TRIAL: remove_rebuffer_chains left out"
repair_design -max_utilization 70

# Legalize the repair cells
fence_new_cells $before
clear_fences
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_slack "After the first repair and legalization"

# Repair setup once more on the legal positions, as the placement stage does. In run8 the legalization of the first
# round's cells took clk from -0.229 to -1.305 ns, and no repair followed it.
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} -skip_buffer_removal \
  -max_iterations $::env(LEGAL_REPAIR_ITERATIONS) -max_utilization 70 -verbose

# Remove the rebuffer chains of this round too
# Run10's tree stage left a chain of 24 single-load buffers (3.3 ns) on its worst path. Removing the chains
# from a copy of its database took it from -1.562 to -0.846 ns, and one more repair round to -0.470 ns.
puts "TRIAL: remove_rebuffer_chains left out"
repair_design -max_utilization 70

# Repair hold at both corners, last, so that no later setup move undoes it
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70 -verbose

# Legalize the new cells
fence_new_cells $before
clear_fences
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "\nClock arrivals after repair"
report_clock_arrivals {clk fab_clk}
report_clock_slack "After repair and legalization"

save_stage 4_1_cts
