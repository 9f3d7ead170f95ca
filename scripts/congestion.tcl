# Global-route congestion and timing

set ::env(FLOW_BUILD) [file dirname $::env(TIMING_DB)]
source flow/route_common.tcl
load_design $::env(TIMING_DB)

# Route globally
set_global_routing_layers
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion_[file rootname [file tail $::env(TIMING_DB)]].rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
