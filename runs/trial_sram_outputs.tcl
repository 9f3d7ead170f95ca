# Trial (grtrep's record, section SRAM outputs): the SRAM output buffers of flow/sram_outputs.tcl on a copy of a placed
# database, with the loads and capacitance of every bank output before and after, and the drive repair that follows.
# make run-script SCRIPT=runs/trial_sram_outputs.tcl BUILD=<scratch folder> SRAM_TRIAL_DB=<db>
set ::env(FLOW_BUILD) [file dirname $::env(SRAM_TRIAL_DB)]
source flow/common.tcl
load_design $::env(SRAM_TRIAL_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Print the loads, the farthest load and the capacitance of the bank outputs, for each bank
proc report_sram_outputs {title} {
  puts "\n$title"
  puts [format "%-24s %7s %9s %9s %12s %8s" bank used max_loads one_load farthest_um max_cap_ff]
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set outputs 0
    set most 0
    set single 0
    set farthest 0
    set worst_cap 0.0
    foreach pin [$sram getITerms] {
      if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} continue
      lassign [$pin getAvgXY] - pin_x pin_y
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lassign [$iterm getAvgXY] - x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {!$loads} continue
      incr outputs
      set most [expr {max($most, $loads)}]
      incr single [expr {$loads == 1}]
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {[regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        set worst_cap [expr {max($worst_cap, 1000 * ($high ne "" ? $high : $low))}]
      }
    }
    puts [format "%-24s %7d %9d %9d %12.1f %8.1f" [$sram getName] $outputs $most $single [microns $farthest] $worst_cap]
  }
  puts "Capacitance violations: [sta::max_capacitance_violation_count]"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

report_sram_outputs "Before"

# Count the cells that the bank outputs drive
set kinds {}
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach pin [$sram getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict incr kinds [[[$iterm getInst] getMaster] getName]
      }
    }
  }
}
puts "Loads of the bank outputs: $kinds"
sta::redirect_string_begin
report_net -corner slow -digits 5 [[[[[ord::get_db_block] findInst u_dmem/u_bank3/u_sram] findITerm {A_DOUT[31]}] getNet] getName]
puts [sta::redirect_string_end]
source flow/sram_outputs.tcl
report_sram_outputs "Buffers inserted, not legalized"

# Legalize as the repair stage does, and measure how far the buffers moved from their pins
clear_fences
detailed_placement
check_placement
estimate_parasitics -placement
report_sram_outputs "Legalized"
set farthest 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *sram_out_* [$inst getName]]} continue
  set input [$inst findITerm A]
  lassign [$input getAvgXY] - x y
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
  }
}
puts [format "Farthest buffer from its pin after legalization: %.1f um" [microns $farthest]]

# Repair the drive as the repair stage does, with the smallest buffer kept out, and count the new buffers by their loads
set_dont_use sg13g2_buf_1
set before [cell_names]
repair_design -max_utilization 70
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  dict incr counts "[[$inst getMaster] getName] $loads"
}
puts "New buffers by cell and loads:"
foreach key [lsort [dict keys $counts]] {
  puts "  $key: [dict get $counts $key]"
}
report_sram_outputs "After the drive repair"
