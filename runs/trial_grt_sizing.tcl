# Trial (closure_run25.rst, section The legalization on the global routes): a setup repair by sizing and pin swaps
# alone after the repair on the global routes, whose legalization cost run25p 0.37 ns (-0.681 to -1.051 ns). Sizing
# and swaps add no buffer, so only the resized cells need room.
# make run-script SCRIPT=runs/trial_grt_sizing.tcl BUILD=<scratch folder> PROBE_DB=<5_1_grt_repair.odb>
#   OUT_DB=<new .odb>
set ::env(FLOW_BUILD) [file dirname $::env(OUT_DB)]
source flow/route_common.tcl
# The procedures of the stage's script, without its commands
set file [open flow/grt_repair.tcl]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "proc *" [string trimleft $command]]} {
      eval $command
    }
    set command ""
  }
}
close $file
load_design $::env(PROBE_DB)
set_global_routing_layers
set_dont_use $::env(REPAIR_DONT_USE)
propagate_clocks
estimate_parasitics -global_routing
set start [clock seconds]
report_repair "Repaired global routes, before the trial"

global_route -start_incremental
set before [cell_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -skip_buffer_removal \
  -max_iterations $::env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose
report_repair "After sizing and swaps"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70 -verbose
legalize_and_route $before $::build/congestion_trial.rpt
report_repair "After legalization"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
write_db $::env(OUT_DB)
