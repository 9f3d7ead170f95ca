# Global placement

source flow/common.tcl
load_design $build/2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a share of the strips beside the memory blocks for the repair stages
# Timing repair buffers the nets between the memories and the three cores along these strips. In run13 it took the
# middle of both strips from the placer's 55 to 70% to 90 to 110% of their area, and the legalizer then moved
# the IMEM scrubber's gates 150 to 250 um to either side (run13's worst path after the tree, -2.617 ns). Unconnected
# fixed cells hold the share during global placement, and go before anything else is placed. A placement blockage
# cannot do this, since the global placer takes the blocked area of every blockage off each fence's area too.
#
# In front of the inner banks' pins, along their whole pin edges, the gap between them and beyond their outer ends, a
# larger share is held. There the outer banks' nets leave the gap and the inner banks' read data turn along the strips,
# and the detailed route's last violations gathered where cells crowded the pins (runs/closure_run31.rst). A partial
# placement blockage cannot hold the share, since the placer counts its blocked area against the channel regions too
# (GPL-0301).
proc reserve_strips {share mouth_share} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_inv_16]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set pitch [expr {int(ceil($width / $share / $site_width)) * $site_width}]
  set mouth_pitch [expr {int(ceil($width / $mouth_share / $site_width)) * $site_width}]
  set die [$block getDieArea]
  lassign [list [$die xMax] [$die xMin] [$die yMax] [$die yMin]] llx urx north_top south_bottom
  set inner {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    if {[string match u_imem/* [$inst getName]]} {
      set north_top [expr {min($north_top, [$box yMin])}]
    } else {
      set south_bottom [expr {max($south_bottom, [$box yMax])}]
    }
    if {[regexp {^u_(imem|dmem)/u_bank[23]/} [$inst getName] -> memory]} {
      dict lappend inner $memory $box
    }
  }

  # Mouth boxes: along both inner banks and the gap, and this far beyond their outer ends, this deep in front of the
  # pins
  set halo [dbu $::env(SRAM_HALO)]
  set reach [dbu $::env(SRAM_MOUTH_WIDTH)]
  set depth [dbu $::env(SRAM_MOUTH_DEPTH)]
  set mouths {}
  dict for {memory boxes} $inner {
    lassign [lsort -integer -index 0 [lmap box $boxes {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]] west east
    set mouth_llx [expr {[lindex $west 0] - $reach}]
    set mouth_urx [expr {[lindex $east 1] + $reach}]
    if {$memory eq "imem"} {
      set mouth_ury [expr {[lindex $west 2] - $halo}]
      lappend mouths [list $mouth_llx [expr {$mouth_ury - $depth}] $mouth_urx $mouth_ury]
    } else {
      set mouth_lly [expr {[lindex $west 3] + $halo}]
      lappend mouths [list $mouth_llx $mouth_lly $mouth_urx [expr {$mouth_lly + $depth}]]
    }
  }
  set band [lindex [[$block findRegion core_a] getBoundaries] 0]
  set strips [list [list [$band yMax] $north_top] [list $south_bottom [$band yMin]]]
  set count 0
  set rows 0
  set cells {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach strip $strips {
      if {[$box yMin] >= [lindex $strip 0] && [$box yMax] <= [lindex $strip 1]} { set inside 1 }
    }
    if {!$inside} continue
    # A row in a mouth box is held out to the box's ends, beyond the banks
    set row_llx $llx
    set row_urx $urx
    foreach mouth $mouths {
      lassign $mouth mllx mlly murx mury
      if {[$box yMin] >= $mlly && [$box yMax] <= $mury} {
        set row_llx [expr {min($row_llx, $mllx)}]
        set row_urx [expr {max($row_urx, $murx)}]
      }
    }
    set x0 [$box xMin]
    set start [expr {max($x0, $row_llx)}]
    set start [expr {$x0 + int(ceil(double($start - $x0) / $site_width)) * $site_width}]
    if {[incr rows] % 2} {
      incr start [expr {($pitch / 2 / $site_width) * $site_width}]
    }
    for {set x $start} {$x + $width <= min([$box xMax], $row_urx)} {} {
      set inst [odb::dbInst_create $block $master reserve_[incr count]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set step $pitch
      foreach mouth $mouths {
        lassign $mouth mllx mlly murx mury
        if {$x >= $mllx && $x < $murx && [$box yMin] >= $mlly && [$box yMax] <= $mury} {
          set step $mouth_pitch
        }
      }
      incr x $step
    }
  }
  puts [format "Reserved %d cells of %s in the strips, one every %.2f um" $count [$master getName] [microns $pitch]]
  return $cells
}
set reserved [reserve_strips $::env(STRIP_RESERVE) [expr {1.0 - $::env(SRAM_MOUTH_DENSITY) / 100.0}]]

# Hold the floorplan's soft and partial blockages by reserve cells too
# The global placer counts the blocked area of every such blockage against each region, wherever the blockage lies.
# With the two gaps and the three channels between the fences, it took 59,166 um2 off each core fence and raised
# the fences' target density from 0.65 to 0.76 and 0.77 (GPL-0302 in run20), so the cores were packed tighter than
# the target and their repairs overflowed in legalization. Reserve cells count against no region.
proc reserve_blockages {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_inv_16]
  set width [$master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} continue
    set box [$blockage getBBox]
    set share [expr {[$blockage isSoft] ? 1.0 : 1.0 - [$blockage getMaxDensity] / 100.0}]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $share]
    odb::dbBlockage_destroy $blockage
  }
  set cells {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x0 [$row_box xMin]
    foreach box $boxes {
      lassign $box llx lly urx ury share
      if {[$row_box yMin] < $lly || [$row_box yMax] > $ury} continue
      set pitch [expr {int(ceil($width / $share / $site_width)) * $site_width}]
      set start [expr {$x0 + int(ceil(double(max($llx, $x0) - $x0) / $site_width)) * $site_width}]
      for {set x $start} {$x + $width <= min($urx, [$row_box xMax])} {incr x $pitch} {
        set inst [odb::dbInst_create $block $master reserve_blockage_[llength $cells]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend cells $inst
      }
    }
  }
  puts [format "Reserved %d cells of %s in %d blockages" [llength $cells] [$master getName] [llength $boxes]]
  return $cells
}
lappend reserved {*}[reserve_blockages]

# Place without padding. One site a side took the fenced cores from 61% to 79% of their area, above the target.
# With the blockages held by reserve cells, the memory channels' regions fill only 8% of their area, and the placer
# stopped on GPL-0307 (divergence) with its default step bound of 1.05, also with -disable_revert_if_diverge.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -max_phi_coef $::env(PLACE_MAX_PHI_COEF)
foreach inst $reserved {
  odb::dbInst_destroy $inst
}
estimate_parasitics -placement
puts "Global placement"
report_worst_slack -max -digits 3
report_tns -digits 3

# Share tie cells
# Synthesis leaves a tie cell on every tied pin: 7,105 sg13g2_tiehi, most of them on the reset pins of flops that have
# no reset, and 1,041 sg13g2_tielo, many on the banks' test and mask pins. In run9 the last legalization pushed the
# ones in the banks' pin rows up to 324 um. The loads of one group within a square of the grid share one tie cell
# at their centre, up to the fanout limit, and up to macro_limit where the loads are SRAM pins: in run23 one sg13g2_tielo
# on eight of IMEM bank 3's A_BIST_ADDR pins (about 6 fF each) gave them 0.68 ns of slew at the typical corner against
# the macro's 0.476 ns.
proc share_tie_cells {master_name grid limit macro_limit} {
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
      set on_macro [[[$iterm getInst] getMaster] isBlock]
      set key [list $group $on_macro [expr {int([microns $x] / $grid)}] [expr {int([microns $y] / $grid)}]]
      dict lappend buckets $key [list $inst $net $iterm $x $y]
    }
  }
  set removed {}
  dict for {key loads} $buckets {
    set most [expr {[lindex $key 1] ? $macro_limit : $limit}]
    for {set first 0} {$first < [llength $loads]} {incr first $most} {
      set chunk [lrange $loads $first [expr {$first + $most - 1}]]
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
share_tie_cells sg13g2_tiehi $::env(TIE_SHARE_GRID) $::env(MAX_FANOUT) $::env(TIE_MACRO_FANOUT)
share_tie_cells sg13g2_tielo $::env(TIE_SHARE_GRID) $::env(MAX_FANOUT) $::env(TIE_MACRO_FANOUT)

# Legalize, after taking the placer's strays out of the core fences
clear_fences
detailed_placement
check_placement

estimate_parasitics -placement
puts "Legalized"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_place
