# Clock paths of the latest and earliest registers
#
# Trial script, outside the flow: make run-script SCRIPT=runs/trial_clock_stages.tcl BUILD=<side folder> with
# STAGES_DB (a routed or globally routed database) and STAGES_SPEF (its extraction, or empty for the global routes).
# Prints, at the slow corner, the registers of clk with the latest and earliest clock arrival, each with its clock
# path stage by stage, and the routed length and layers of every clock net on those paths.

set ::env(FLOW_BUILD) [file dirname $::env(STAGES_DB)]
source flow/route_common.tcl
load_design $::env(STAGES_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
set spef [expr {[info exists ::env(STAGES_SPEF)] ? $::env(STAGES_SPEF) : ""}]
if {$spef ne ""} {
  puts "Parasitics from the extraction $spef"
  read_corner_spef $spef
} else {
  puts "Parasitics from the global routes"
  estimate_parasitics -global_routing
}

# Rank the registers by their slow-corner arrival
set arrivals {}
foreach pin [lindex [clock_sinks clk] 0] {
  set corners [pin_arrivals $pin clk]
  if {[dict exists $corners slow]} {
    lappend arrivals [list [dict get $corners slow] [get_full_name $pin] $pin]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set count [expr {[info exists ::env(STAGES_COUNT)] ? $::env(STAGES_COUNT) : 5}]
puts [format "Registers: %d, earliest %.3f ns, latest %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0 0] [lindex $arrivals end 0]]

# Length of a net's routed wire by layer
proc wire_layers {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != 7} {
    if {$op in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set last {}
    }
    if {$op in {3 4}} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    }
  }
  set parts {}
  dict for {name length} $lengths {
    lappend parts [format "%s %.0f" $name [ord::dbu_to_microns $length]]
  }
  return [join $parts ", "]
}

# Print the clock path of each register, walked upstream from its clock pin to the port
proc print_clock_path {arrival pin_name pin} {
  puts [format "\n%.3f ns at %s" $arrival $pin_name]
  while {1} {
    set arrivals [pin_arrivals $pin clk]
    set here [expr {[dict exists $arrivals slow] ? [dict get $arrivals slow] : -1}]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set cell [get_cells -of_objects $pin]
    puts [format "  %7.3f  %-70s %-18s fanout %3d  %s" $here [get_full_name $pin] [get_property $cell ref_name] \
      [llength [$db_net getITerms]] [wire_layers $db_net]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      puts "  from port [get_full_name [get_ports -of_objects $net]]"
      break
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    set next ""
    foreach input $inputs {
      if {[lindex [split [get_full_name $input] /] end] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      puts "  stops at [get_full_name $driver]"
      break
    }
    set pin $next
  }
}
puts "\nLatest registers"
foreach entry [lrange $arrivals end-[expr {$count - 1}] end] {
  print_clock_path {*}$entry
}
puts "\nEarliest registers"
foreach entry [lrange $arrivals 0 [expr {$count - 1}]] {
  print_clock_path {*}$entry
}
