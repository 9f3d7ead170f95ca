# Trial (record rtl_fanout.rst): one worst path of each of five failing groups on a stage database
# make run-script SCRIPT=runs/trial_fanout_paths.tcl BUILD=<scratch folder> with PROBE_DB=<database>
set ::env(FLOW_BUILD) [file dirname $::env(PROBE_DB)]
source flow/route_common.tcl
load_design $::env(PROBE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
estimate_parasitics -placement

# Report each group's worst path from its launching clock pin
foreach {from to} {
  {u_core_b/mem_valid_q$_DFF_PN0_/CLK} {u_core_b/u_lane0.accumulator*/D}
  {u_core_c/halt_q$_DFF_PN0_/CLK} {u_core_c/u_regfile.g_row*.value_q*/D}
  {u_resync/u_state/copy_a_q*/CLK} {u_core_b/u_regfile.g_row*.value_q*/D}
  {u_resync/u_run/copy_b_q*/CLK} {u_imem/u_bank0/u_sram/A_REN}
  {u_dmem/u_scrub.req_index*/CLK} {u_dmem/u_bank1/u_sram/A_ADDR*}
  {u_core_c/ex_step_q*/CLK} {u_core_c/u_lane0.product_sum_q*/D}
} {
  puts "Path from $from to $to"
  report_checks -path_delay max -corner slow -from [get_pins $from] -to [get_pins $to] -fields {fanout cap} -digits 3
}
