# Global placement

source flow/common.tcl
load_design $build/2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pad each cell by one site on both sides so that the fenced cores keep room for repair buffers
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_place
