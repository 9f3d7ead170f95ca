# Timing repair

source flow/common.tcl
load_design $build/3_3_stitch.odb
set_dont_use $::env(REPAIR_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the SRAM outputs at their pins, ahead of the repairs
source flow/sram_outputs.tcl

estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 3
report_tns -digits 3

set before [cell_names]

# Ports
# Sign-off wants a buffer between every digital port and its logic, and run22's layout had 102 ports without one.
buffer_ports -inputs -outputs -max_utilization 70

# buffer_ports leaves out inputs under case analysis, and the flow's constraints hold the two reset pins so; run23's
# sign-off found them the only ports without a buffer. Each gets one beside its pin.
foreach port {rst_n fab_rst_n} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list $x $y] -buffer_name input_$port
  puts "Port $port: a buffer ahead of [llength $loads] loads"
}

# Slew, capacitance and fanout
repair_design -max_utilization 70

# Legalize the new buffer trees before timing repair, so that setup is repaired on real positions
fence_new_cells $before
clear_fences
detailed_placement
check_placement
set before [cell_names]

# Setup. The iteration limit bounds the run, since thousands of endpoints miss by several ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations $::env(REPAIR_ITERATIONS) \
  -max_utilization 70 -verbose

fence_new_cells $before
clear_fences
global_connect

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_4_repair
