# Global route

source flow/route_common.tcl
load_design $build/4_1_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
estimate_parasitics -placement

# No antenna cells are placed ahead of the route. The SRAM's LEF gives each input its gate area
# (ANTENNAGATEAREA) and each output its diffusion area (ANTENNADIFFAREA), so the router's antenna check and
# repair_antennas in the detailed route stage see the nets across a bank's edge. In run8, 2,056 antenna cells placed
# beside the banks' pins and loads moved 20,178 cells up to 326 um in legalization.

# Route globally
set_global_routing_layers
set congestion_report $build/reports/congestion_5_1_grt.rpt
file delete $congestion_report
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose -congestion_report_file $congestion_report

# Report congestion
# The router writes the report only for gcells that still overflow.
set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
puts "Global route overflow: [expr {$overflow ? {yes, see the congestion report} : {none}}]"

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_arrivals {clk fab_clk}
report_clock_slack "After global route"

# Save the layout with the congestion map, rendered without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {"Heat Maps/Routing Congestion" true} $build/5_1_grt_congestion.png

save_stage 5_1_grt
