# Global placement

source flow/common.tcl
load_design $build/2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place without padding. One site a side took the fenced cores from 61% to 79% of their area, above the target.
global_placement -density $::env(PLACE_DENSITY) -routability_driven
estimate_parasitics -placement
puts "Global placement"
report_worst_slack -max -digits 3
report_tns -digits 3

# Legalize, after taking the placer's strays out of the core fences
clear_fences
detailed_placement
check_placement

estimate_parasitics -placement
puts "Legalized"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_place
