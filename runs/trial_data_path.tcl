# Trial (run18r's record, section The tree stage's repair): one path timed on a stage database.
# make run-script SCRIPT=runs/trial_data_path.tcl BUILD=<scratch folder> with PROBE_DB=<database> and PROBE_PROP=1 to propagate
# the clocks (0 leaves them ideal)
set ::env(FLOW_BUILD) [file dirname $::env(PROBE_DB)]
source flow/route_common.tcl
load_design $::env(PROBE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(PROBE_PROP) eq "1"} { propagate_clocks }
estimate_parasitics -placement
report_checks -path_delay max -corner slow -from [get_pins {u_core_b/u_fetch.count_q[0]$_DFF_PN0_/CLK}] -to [get_pins {u_core_b/u_fetch.g_entry[0].word_q[37]$_DFF_P_/D}] -fields {fanout cap slew} -digits 3
