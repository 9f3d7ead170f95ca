# Cell count by unit

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
puts "Counting $::env(SYNTH_NETLIST) (MAC_LANES $::env(MAC_LANES))"
read_verilog $::env(SYNTH_NETLIST)
link_design kozhikode_dsp
set block [ord::get_db_block]

# Tally cells, flops, clock gates, buffers and ties under each top-level instance
array set count {}
array set area {}
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
  lappend units $unit
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    set kind buffers
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $cell]} {
    set kind ties
  } else {
    set kind cells
    if {[string match sg13g2_*df* $cell]} {
      incr count($unit,flops)
    }
    if {[string match sg13g2_*lgcp* $cell]} {
      incr count($unit,gates)
    }
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
    set area($unit) [expr {$area($unit) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  incr count($unit,$kind)
}

# Print a row a unit, then the totals
set columns {cells flops gates buffers ties macros}
puts [format "%-14s %8s %8s %8s %8s %8s %8s %10s" unit {*}$columns area_um2]
array set total {}
set total_area 0.0
foreach unit [lsort -unique $units] {
  set row {}
  foreach column $columns {
    set value [expr {[info exists count($unit,$column)] ? $count($unit,$column) : 0}]
    lappend row $value
    incr total($column) $value
  }
  set unit_area [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
  set total_area [expr {$total_area + $unit_area}]
  puts [format "%-14s %8d %8d %8d %8d %8d %8d %10.0f" $unit {*}$row $unit_area]
}
puts [format "%-14s %8d %8d %8d %8d %8d %8d %10.0f" total {*}[lmap column $columns {set total($column)}] $total_area]
puts [format "Cells without buffers and ties: %d, %+.1f%% against the planned 34,000" $total(cells) \
  [expr {100.0 * ($total(cells) - 34000) / 34000}]]
