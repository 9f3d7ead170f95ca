# Global placement

source flow/common.tcl
load_design $build/2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place without padding. One site a side took the fenced cores from 61% to 79% of their area, above the target.
global_placement -density $::env(PLACE_DENSITY) -routability_driven
estimate_parasitics -placement
puts "Global placement"
report_worst_slack -max -digits 3
report_tns -digits 3

# Share tie cells
# Synthesis leaves a tie cell on every tied pin: 7,105 sg13g2_tiehi, most of them on the reset pins of flops that have
# no reset, and 1,041 sg13g2_tielo, many on the banks' test and mask pins. In run9 the last legalization pushed the
# ones in the banks' pin rows up to 324 um. The loads of one group within a square of the grid share one tie cell
# at their centre, up to the fanout limit.
proc share_tie_cells {master_name grid limit} {
  set block [ord::get_db_block]
  set buckets [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr before
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set group [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      set key [list $group [expr {int([microns $x] / $grid)}] [expr {int([microns $y] / $grid)}]]
      dict lappend buckets $key [list $inst $net $iterm $x $y]
    }
  }
  set removed {}
  dict for {key loads} $buckets {
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set chunk [lrange $loads $first [expr {$first + $limit - 1}]]
      lassign [lindex $chunk 0] keep net
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load inst - iterm x y
        if {$inst ne $keep} {
          $iterm disconnect
          $iterm connect $net
          dict set removed [$inst getName] $inst
        }
        incr sum_x $x
        incr sum_y $y
      }
      $keep setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    }
  }
  foreach inst [dict values $removed] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts [format "%s: %d tie cells, %d after sharing" $master_name $before [expr {$before - [dict size $removed]}]]
}
share_tie_cells sg13g2_tiehi $::env(TIE_SHARE_GRID) $::env(MAX_FANOUT)
share_tie_cells sg13g2_tielo $::env(TIE_SHARE_GRID) $::env(MAX_FANOUT)

# Legalize, after taking the placer's strays out of the core fences
clear_fences
detailed_placement
check_placement

estimate_parasitics -placement
puts "Legalized"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_place
