# Trial (record rtl_fanout.rst): registers of the synthesized netlist by fan-out
# make run-script SCRIPT=runs/trial_register_fanout.tcl BUILD=<folder>, with FANOUT_MIN=<loads> (default 40)
# A load is counted through the buffers and inverters that synthesis put behind the register, because abc's mapping
# already splits a large fan-out into buffer trees.
read_db $::env(SYNTH_ODB)
set minimum [expr {[info exists ::env(FANOUT_MIN)] ? $::env(FANOUT_MIN) : 40}]
set block [ord::get_db_block]

proc loads_through {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 12 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [loads_through [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Count the loads of every flop output, clock gates aside
puts "Counting register loads in $::env(SYNTH_ODB)"
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match {*gate.u_cell*} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [loads_through [$iterm getNet] 0]
      if {$loads > $minimum} {
        lappend rows [list $loads [$inst getName]]
      }
    }
  }
}

puts [format "%6s  %s" loads register]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "%6d  %s" {*}$row]
}
puts "[llength $rows] registers with more than $minimum loads"
