# Respin timing on global routes
#
# make run-script SCRIPT=runs/trial_respin_timing.tcl TIMING_DB=<database with global routes>

set ::env(FLOW_BUILD) [file dirname $::env(TIMING_DB)]
source flow/route_common.tcl
load_design $::env(TIMING_DB)
set_global_routing_layers
propagate_clocks
estimate_parasitics -global_routing
report_clock_slack "Global routes of $::env(TIMING_DB)"

# Worst setup path through each arbiter decision that the east change rebuilds
foreach bank {0 1 2 3} {
  foreach net {core_grant held_sel east_sel} {
    set pins [get_pins -of_objects [get_nets "u_dmem/${net}\[$bank\]"] -filter "direction == output"]
    set path [find_timing_paths -through $pins -path_delay max -corner slow]
    puts [format "Worst path through u_dmem/%s\[%d\]: %.3f ns" $net $bank [get_property $path slack]]
  }
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
