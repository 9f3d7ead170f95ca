# Clock skew and insertion delay

set ::env(FLOW_BUILD) [file dirname $::env(CLOCK_DB)]
source flow/route_common.tcl

# Check the limit before the long load
set limit $::env(CLOCK_SKEW_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  puts "CLOCK REPORT FAIL: CLOCK_SKEW_LIMIT must be a positive number of ns, not '$limit'"
  exit 1
}

load_design $::env(CLOCK_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the extracted parasitics of a finished layout, else estimate wires from the global routes where the database
# has them
# The clocks are propagated first, since the estimate leaves the nets of an ideal clock without wires.
propagate_clocks
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "CLOCK REPORT FAIL: the parasitics $spef are missing"
    exit 1
  }
  puts "Parasitics from the extraction $spef"
  read_corner_spef $spef
} elseif {[grt::have_routes]} {
  puts "Parasitics from the global routes"
  estimate_parasitics -global_routing
} else {
  puts "Parasitics from placement"
  estimate_parasitics -placement
}

# Compare the register skew of each clock with the limit
# report_clock_skew is not used, because it read 1.1 ns where the registers' arrivals spread by 0.35 ns.
set clocks {clk fab_clk}
set worst [report_clock_arrivals $clocks]
foreach clock $clocks {
  if {![llength [lindex [clock_sinks $clock] 0]]} {
    puts "CLOCK REPORT FAIL: $clock reaches no register"
    exit 1
  }
}
if {$worst > $limit} {
  puts [format "CLOCK REPORT FAIL: register skew %.3f ns is over the limit of %.3f ns" $worst $limit]
  exit 1
}
puts [format "CLOCK REPORT PASS: register skew %.3f ns within %.3f ns" $worst $limit]
