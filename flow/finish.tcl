# Filler cells and final views

source flow/route_common.tcl
load_design $build/$::env(FINISH_FROM).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill the empty sites with filler cells alone
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database and the DEF that the GDS is streamed from. Extraction drops the router's patches, so both are
# written ahead of it.
write_db $build/final.odb
write_def $build/final.def
puts "Wrote $build/final.odb"

# Time the extracted layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_corner_spef $build/final.spef
propagate_clocks
report_clock_arrivals {clk fab_clk}
report_clock_slack "Final, extracted"
