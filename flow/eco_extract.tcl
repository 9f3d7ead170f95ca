# Extraction of the routed database for the ECO

source flow/route_common.tcl
load_design $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/5_3_eco_before.spef
