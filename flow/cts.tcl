# Clock tree

source flow/route_common.tcl
load_design $build/3_5_detail.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set before [cell_names]

# Build the trees of clk and fab_clk
# The trunk has three branches across the middle band, and each branch feeds the regions beside it. The clock nets get
# no non-default rule. The global router drops such a rule on a congested net and then starts its extra iterations
# again, which it did 15 times in 20 minutes on run10's tree.
source flow/clock_tree.tcl
build_clock_tree clk {west {core_a west} centre {core_b north south imem_channel dmem_channel} east {core_c east host}}
build_clock_tree fab_clk {host {host south}}

# Legalize the clock buffers
fence_new_cells $before
clear_fences
global_connect
detailed_placement
check_placement

# Count the port budgets from the legal tree
propagate_clocks

# Balance the subtrees from the region roots down
set region_level [expr {$tree_depth(clk) - 3}]
for {set level $region_level} {$level >= 2} {incr level -1} {
  balance_level clk $level [expr {$level == $region_level ? 3 : 2}]
}
balance_level fab_clk [expr {$tree_depth(fab_clk) - 3}] 2
estimate_parasitics -placement

puts "\nClock arrivals after the tree"
report_clock_arrivals {clk fab_clk}
report_clock_slack "After the tree"
save_stage 4_0_tree
set_dont_use $::env(REPAIR_DONT_USE)
set before [cell_names]

# Repair setup
# Without buffer removal, since in run9 this step removed and inserted the same buffers on one endpoint for over 3,000
# iterations without a gain.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} -skip_buffer_removal \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS) -max_utilization 70 -verbose
remove_rebuffer_chains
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
remove_rebuffer_chains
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
