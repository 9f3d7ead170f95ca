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

# Remove one flop on request, so that the voted register check can be seen to fail
if {[info exists ::env(CELLS_REMOVE_FLOP)]} {
  set removed [$block findInst $::env(CELLS_REMOVE_FLOP)]
  if {$removed eq "NULL"} {
    puts "FAIL no instance $::env(CELLS_REMOVE_FLOP) to remove"
    exit 1
  }
  puts "Removing $::env(CELLS_REMOVE_FLOP) before the count"
  odb::dbInst_destroy $removed
}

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
# Hold the count to the specification's planned size within 10%
set planned [expr {[info exists ::env(CELLS_PLANNED)] ? $::env(CELLS_PLANNED) : 67000}]
puts [format "Cells without buffers and ties: %d, %+.1f%% against the planned %d" $total(cells) \
  [expr {100.0 * ($total(cells) - $planned) / $planned}] $planned]
puts "FIGURE cell_count $total(cells)"
set count_ok [expr {abs($total(cells) - $planned) <= 0.1 * $planned}]
puts [format "%s cell count: %d cells, buffers and ties aside, against %d within 10%% (%.0f to %.0f)" \
  [expr {$count_ok ? "PASS" : "FAIL"}] $total(cells) $planned [expr {0.9 * $planned}] [expr {1.1 * $planned}]]

# Voted state registers

# Each kept kdsp_tmr_reg module is one voted register. Its width is read from the netlist text, because the linked
# design no longer holds module ports, and its instance path from the module name that the slang frontend gives it.
set netlist_file [open $::env(SYNTH_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set registers {}
foreach {match module path} [regexp -all -inline -line {^module \\(kdsp_tmr_reg\$kozhikode_dsp\.(\S+)) } $netlist] {
  set body [string range $netlist [string first $match $netlist] end]
  set body [string range $body 0 [string first endmodule $body]]
  if {[regexp -line {^\s*output \[(\d+):0\] q;} $body -> msb]} {
    set width [expr {$msb + 1}]
  } elseif {[regexp -line {^\s*output q;} $body]} {
    set width 1
  } else {
    puts "FAIL $module: no output q in the netlist"
    exit 1
  }
  lappend registers [string map {. /} $path] $width
}
if {![llength $registers]} {
  puts "FAIL no kdsp_tmr_reg module in the netlist"
  exit 1
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Collect the flops of the register in the cone behind a net, without leaving the register
proc cone_flops {net prefix} {
  set flops {}
  set pending [list $net]
  array set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match $prefix/* [$inst getName]]} {
        continue
      }
      if {[is_flop $inst]} {
        lappend flops [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Count the copies of each bit, then find the voter outputs, the nets driven inside the register that are used
# outside it or not at all, and require each to depend on all three copies of its bit.
puts [format "%-28s %6s %7s %7s %7s %7s %7s" register width copy_a copy_b copy_c voted result]
set register_failures 0
foreach {path width} $registers {
  array unset copies
  set outputs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $path/* $name]} {
      continue
    }
    set local [string range $name [string length $path/] end]
    if {[is_flop $inst] && [regexp {^copy_([abc])_q(?:\\?\[(\d+)\\?\])?\$} $local -> copy index]} {
      set index [expr {$index eq "" ? 0 : $index}]
      lappend copies($index) $copy
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![string match $path/* [[$load getInst] getName]]} {
            set outside 1
          }
        }
      }
      if {$outside || $loads == 0} {
        lappend outputs $net
      }
    }
  }

  set counts {0 0 0}
  set short {}
  for {set index 0} {$index < $width} {incr index} {
    set found [expr {[info exists copies($index)] ? [lsort -unique $copies($index)] : {}}]
    foreach copy {a b c} position {0 1 2} {
      if {$copy in $found} {
        lset counts $position [expr {[lindex $counts $position] + 1}]
      }
    }
    if {[llength $found] < 3} {
      lappend short $index
    }
  }

  array unset voted_bits
  set unvoted {}
  foreach net $outputs {
    set flops [cone_flops $net $path]
    array unset bits
    foreach flop $flops {
      if {[regexp {copy_([abc])_q(?:\\?\[(\d+)\\?\])?} $flop -> copy index]} {
        lappend bits([expr {$index eq "" ? 0 : $index}]) $copy
      }
    }
    foreach index [array names bits] {
      if {[llength [lsort -unique $bits($index)]] == 3} {
        set voted_bits($index) 1
      } else {
        lappend unvoted "[$net getName] ($index: [lsort -unique $bits($index)])"
      }
    }
    array unset bits
  }

  set voted 0
  for {set index 0} {$index < $width} {incr index} {
    incr voted [info exists voted_bits($index)]
  }
  set ok [expr {![llength $short] && ![llength $unvoted] && $voted == $width}]
  puts [format "%-28s %6d %7d %7d %7d %7d %7s" $path $width {*}$counts $voted [expr {$ok ? "pass" : "FAIL"}]]
  if {[llength $short]} {
    puts "  bits with fewer than three copies: $short"
  }
  foreach item $unvoted {
    puts "  output not voted from three copies: $item"
  }
  if {!$ok} {
    incr register_failures
  }
}

if {$register_failures} {
  puts "FAIL $register_failures of [expr {[llength $registers] / 2}] voted registers"
  exit 1
}
puts "PASS every bit of [expr {[llength $registers] / 2}] voted registers has three copies and a real vote"

# A missed count lets the run end without an error only while signoff/pending lists it as cell_count
if {!$count_ok} {
  set listed 0
  if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    set listed [regexp -line {^cell_count\s} [read $pending]]
    close $pending
  }
  if {!$listed} {
    puts "CELLS FAIL: the cell count is missed and not listed in signoff/pending"
    exit 1
  }
  puts "CELLS OPEN: the cell count is missed, as listed under cell_count in signoff/pending"
} else {
  puts "CELLS PASS"
}
