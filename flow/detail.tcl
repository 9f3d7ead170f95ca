# Detailed placement

source flow/common.tcl
load_design $build/3_4_repair.odb
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize
clear_fences
detailed_placement
check_placement

estimate_parasitics -placement
puts "Legalized"
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair setup again on the legal positions. Legalization moves the repair buffers by up to 300 um and costs about
# 2 ns. The WNS phase leaves an endpoint that is stuck and goes on to the next, where the default sequence stops the
# whole run on it. The TNS phase is left out, because with 5,000 failing endpoints it runs for well over an hour.
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} \
  -max_iterations $::env(LEGAL_REPAIR_ITERATIONS) -max_utilization 70 -verbose

# Remove the chains of four or more single-load rebuffer cells that the stuck endpoints leave. They stand on one spot,
# and legalization spreads them into a string of long wires (an endpoint of the DMEM request voter went from -4.4 to
# -13.7 ns that way). Then repair the slew that the removal leaves.
remove_rebuffer_chains
repair_design -max_utilization 70

fence_new_cells $before
clear_fences
global_connect

# Legalize the new and resized cells
detailed_placement
check_placement
estimate_parasitics -placement
puts "Legalized after the first round"
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair setup once more on the legal positions. The removed chains and the legalizer's moves cost about 0.5 ns in
# the first round, and a second round on legal positions wins most of it back with few new cells.
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -phases {WNS} \
  -max_iterations $::env(LEGAL_REPAIR_ITERATIONS) -max_utilization 70 -verbose

# Remove this round's chains too. Run24's second round reached -0.720 ns, and the legalization of its chains took
# the stage to -2.136 ns, its worst path running through 45 rebuffer cells into u_core_a/fix_data_q[2].
remove_rebuffer_chains
repair_design -max_utilization 70
fence_new_cells $before
clear_fences
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "Final"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

save_stage 3_5_detail
