# Clock arrivals at the launch and capture registers of the failing setup paths
#
# For each failing setup endpoint of clk at the slow corner (worst path each, up to 5,000), writes the slack, the
# startpoint, the endpoint and the clock arrivals at the launching and the capturing clock pin, midway between early
# and late, to SKEW_PATHS_FILE; then prints the failing paths grouped by the registers they start and end on, bits
# aside. A startpoint that is not a register's Q or an SRAM's A_DOUT gets a launch arrival of -1.
# Wires: extracted from SKEW_SPEF if given, else the global routes, else placement.

set ::env(FLOW_BUILD) [file dirname $::env(SKEW_DB)]
source flow/route_common.tcl
load_design $::env(SKEW_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_corner_spef $::env(SKEW_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# A register's name with its bits aside; the core letters stay, since the cores are placed apart
proc structure {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_(/[A-Z_]+)?$} $name {} name
  return $name
}

proc slow_arrival {pin} {
  set arrivals [pin_arrivals $pin clk]
  return [expr {[dict exists $arrivals slow] ? [dict get $arrivals slow] : -1}]
}

set paths [find_timing_paths -path_group clk -path_delay max -corner slow -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(SKEW_PATHS_FILE) w]
puts $out "slack_ns\tstartpoint\tendpoint\tlaunch_ns\tcapture_ns"
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} break
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch -1
  if {[regsub {/(Q|Q_N)$} $start /CLK clock_pin] || [regsub {/A_DOUT\[[0-9]+\]$} $start /A_CLK clock_pin]} {
    set launch [slow_arrival [get_pins $clock_pin]]
  }
  set capture [slow_arrival [get_property $path endpoint_clock_pin]]
  puts $out [format "%.3f\t%s\t%s\t%.3f\t%.3f" $slack $start $end $launch $capture]
  set key "[structure $start] -> [structure $end]"
  dict lappend groups $key [list $slack $launch $capture]
}
close $out

# Groups by their worst slack, with the mean arrivals
set rows {}
dict for {key values} $groups {
  set worst [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
  set count [llength $values]
  set launch [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}]
  set capture [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 2}]] / $count}]
  lappend rows [list $worst $count $launch $capture $key]
}
puts [format "%8s %6s %9s %10s %8s  %s" worst_ns paths launch_ns capture_ns skew_ns group]
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count launch capture key
  puts [format "%8.3f %6d %9.3f %10.3f %+8.3f  %s" $worst $count $launch $capture [expr {$capture - $launch}] $key]
}
puts "Failing paths written to $::env(SKEW_PATHS_FILE)"
