# Trial (run18r's record, section Clock arrivals at both ends of the failing setup paths): the full clock paths of two
# of the worst paths on run18's tree-stage database. make run-script SCRIPT=runs/trial_clock_path.tcl BUILD=<scratch folder> CLOCK_PATH_DB=<4_1_cts.odb>
set ::env(FLOW_BUILD) [file dirname $::env(CLOCK_PATH_DB)]
source flow/route_common.tcl
load_design $::env(CLOCK_PATH_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_pins {u_core_b/u_fetch.g_entry[0].word_q[37]$_DFF_P_/D}] -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
report_checks -path_delay max -corner slow -to [get_pins {u_core_c/u_ex_control_gate.u_cell/GATE}] -format full_clock_expanded -fields {fanout cap slew} -digits 3
