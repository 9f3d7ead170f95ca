# Floorplan

source flow/common.tcl
load_design $::env(SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Split tie fanout, then drop the synthesis buffers
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Measure cells and macros, counting each flop at the area of its scan twin
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    incr flops
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}

# Take the outline fixed at RTL freeze
# The die and core come from committed figures, so that a timing change to the RTL does not move the outline. The
# utilization that results is reported against the 52% that sized the outline.
foreach library [$db getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set utilization [expr {100 * ($scan_cell_area + $macro_area) / ($core_width * $core_height)}]

# Record the outline and the utilization that results
set report [open $build/reports/floorplan.rpt w]
puts $report [format "cells as synthesized       %10.0f um2" $cell_area]
puts $report [format "cells with scan flops      %10.0f um2 (%d flops)" $scan_cell_area $flops]
puts $report [format "macros                     %10.0f um2" $macro_area]
puts $report [format "core                       %10.2f x %.2f um, %.0f um2 (rows of %.2f um)" \
  $core_width $core_height [expr {$core_width * $core_height}] $row_height]
puts $report [format "die                        %10.2f x %.2f um (%.3f:1), %.0f um2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts $report [format "core inside the die by     %10.2f um east-west, %.2f um north-south" $margin_x $margin_y]
puts $report [format "starting utilization       %10.2f%% (outline sized at %s%%)" $utilization $::env(CORE_UTILIZATION)]
close $report
puts [exec cat $build/reports/floorplan.rpt]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' own grid
set x_offset [expr {fmod($core_llx, 0.48)}]
set y_offset [expr {fmod($core_lly, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM block geometry
set sram_master [$db findMaster $sram_name]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set channel $::env(SRAM_CHANNEL)
set gap $::env(SRAM_GAP)
set halo $::env(SRAM_HALO)
set block_width [expr {2 * $sram_width + $gap}]
set block_llx [expr {$core_llx + floor(($core_width - $block_width) / 2 / $site_width) * $site_width}]
set block_urx [expr {$block_llx + $block_width}]
set columns [list $block_llx [expr {$block_llx + $sram_width + $gap}]]
# Align each bank's pin edge with the global router's grid (GRT_GCELL from the die's origin). The router takes a grid
# cell that a bank covers in part as blocked, so a pin edge deep inside a cell leaves the pins' nets no way out but
# across the bank: run7d's trial global route had 1,708 of its 2,223 overflows in such cells. With the edge
# SRAM_PIN_COVER inside the cell, the bank covers that little of the cell that holds its pins. The banks only move
# away from the core's edge. Data memory's pins are on the top edge (MX) and instruction memory's on the bottom (R0).
set gcell $::env(GRT_GCELL)
set cover $::env(SRAM_PIN_COVER)
proc pin_edge_up {edge} {
  global gcell cover
  return [expr {round((ceil(($edge - $cover) / $gcell - 1e-6) * $gcell + $cover) * 1000) / 1000.0}]
}
proc pin_edge_down {edge} {
  global gcell cover
  return [expr {round((floor(($edge - $gcell + $cover) / $gcell + 1e-6) * $gcell + $gcell - $cover) * 1000) / 1000.0}]
}
set dmem_outer [expr {[pin_edge_up [expr {$core_lly + $sram_height}]] - $sram_height}]
set dmem_top [pin_edge_up [expr {$dmem_outer + 2 * $sram_height + $channel}]]
set dmem_inner [expr {$dmem_top - $sram_height}]
set imem_outer [pin_edge_down [expr {$core_ury - $sram_height}]]
set imem_inner [pin_edge_down [expr {$imem_outer - $channel - $sram_height}]]

# Place the banks, instruction memory on the north edge facing south and data memory mirrored on the south edge
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} continue
  set name [$inst getName]
  if {![regexp {^u_(imem|dmem)/u_bank([0-3])/} $name -> memory bank]} {
    error "SRAM $name is in no known bank"
  }
  set x [lindex $columns [expr {$bank % 2}]]
  if {$memory eq "imem"} {
    set y [expr {$bank < 2 ? $imem_outer : $imem_inner}]
    set orientation R0
  } else {
    set y [expr {$bank < 2 ? $dmem_outer : $dmem_inner}]
    set orientation MX
  }
  puts [format "Placing %s at %.2f %.2f %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  error "found $placed SRAM banks, expected 8"
}

# Keep rows clear of the banks
cut_rows -halo_width_x $halo -halo_width_y $halo

# Thin out the gap between the inner banks, which carries the outer row's signals to the core
foreach y [list $imem_inner $dmem_inner] {
  set gap_llx [expr {[lindex $columns 0] + $sram_width + $halo}]
  set gap_urx [expr {[lindex $columns 1] - $halo}]
  create_blockage -region [list $gap_llx $y $gap_urx [expr {$y + $sram_height}]] -max_density 30
}

# Fence a region for each core, and guide the stream engines and host port into their corners
proc fence {name type box prefix} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box llx lly urx ury
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Region %-8s %-9s %8.2f %8.2f %8.2f %8.2f  %d cells" $name $type $llx $lly $urx $ury $count]
  if {$count == 0} {
    error "region $name holds no cells of $prefix"
  }
}

set spacing $::env(CORE_REGION_SPACING)
set band_lly [expr {$core_lly + ceil(($dmem_top + $::env(CORE_STRIP_SOUTH) - $core_lly) / $row_height) * $row_height}]
set band_ury [expr {$core_lly + floor(($imem_inner - $::env(CORE_STRIP_NORTH) - $core_lly) / $row_height) * $row_height}]
set region_width [expr {floor(($core_width - 2 * $spacing) / 3 / $site_width) * $site_width}]
set core_b_llx [expr {$core_llx + floor(($core_width - $region_width) / 2 / $site_width) * $site_width}]
set core_a_urx [expr {$core_llx + $region_width}]
set core_c_llx [expr {$core_urx - $region_width}]
fence core_a EXCLUSIVE [list $core_llx $band_lly $core_a_urx $band_ury] u_core_a
fence core_b EXCLUSIVE [list $core_b_llx $band_lly [expr {$core_b_llx + $region_width}] $band_ury] u_core_b
fence core_c EXCLUSIVE [list $core_c_llx $band_lly $core_urx $band_ury] u_core_c

# Keep the channel between each memory's rows for the outer banks' own cells
# No signal crosses a bank north-south, so every other net in this channel must leave by its ends or the gap. In
# run11 the channel between the IMEM rows held 953 cells of the host port, 719 of DMEM and 1,034 of IMEM, 38% of its
# area, and the global route kept 313 overflows there and across the banks after 60 extra iterations. An exclusive
# region takes the flops and tie cells on the signal nets of one outer bank alone, leaving out the clock. With the
# gates in front of the banks' inputs in the region too, run13's IMEM scrubber strung its check-bit logic along the
# channel's mouths and missed setup by 2.6 ns.
foreach {memory lower upper} [list imem [expr {$imem_inner + $sram_height}] $imem_outer \
  dmem [expr {$dmem_outer + $sram_height}] $dmem_inner] {
  set region [odb::dbRegion_create $block ${memory}_channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $block_llx] [dbu $lower] [dbu $block_urx] [dbu $upper]
  set group [odb::dbGroup_create $region ${memory}_channel]
  set count 0
  foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock] || ![regexp "^u_${memory}/u_bank\[01\]/" [$bank getName]]} continue
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(MAX_FANOUT) + 1} continue
      set cells {}
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          if {$inst ne $bank} {
            set cells {}
            break
          }
        } elseif {[$inst getGroup] eq "NULL" && [regexp {^sg13g2_(df|tie)} [[$inst getMaster] getName]]} {
          lappend cells $inst
        }
      }
      foreach inst $cells {
        $group addInst $inst
        incr count
      }
    }
  }
  puts [format "Region %-12s %-9s %8.2f %8.2f %8.2f %8.2f  %d cells" ${memory}_channel EXCLUSIVE $block_llx $lower \
    $block_urx $upper $count]
}

# Close the channels between the fences to the global placer. Cells that it packs into these 28 um strips overflow
# them, and the legalizer then moves them hundreds of microns. The blockages are soft, so repair buffers and the
# legalizer can still use the channels.
foreach {llx urx} [list $core_a_urx $core_b_llx [expr {$core_b_llx + $region_width}] $core_c_llx] {
  set channel_blockage [odb::dbBlockage_create $block [dbu $llx] [dbu $band_lly] [dbu $urx] [dbu $band_ury]]
  $channel_blockage setSoft
}

# Size each stream engine's corner region to its cells, on the die edge beside its pins. A full corner would keep
# the data memory's own logic away from its banks, since the legalizer places no other cell inside a region.
# Flops count at the area of their scan twins.
proc unit_area {prefix} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      set master [$inst getMaster]
      set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
      if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set master $twin
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc region_width {prefix height} {
  global site_width
  set area [expr {[unit_area $prefix] / $::env(STREAM_REGION_DENSITY)}]
  return [expr {ceil($area / $height / $site_width) * $site_width}]
}

set corner_east [expr {$core_llx + ceil(($block_urx + $halo - $core_llx) / $site_width) * $site_width}]
set corner_west [expr {$core_llx + floor(($block_llx - $halo - $core_llx) / $site_width) * $site_width}]
set corner_top [expr {$core_lly + ceil(($dmem_top - $core_lly) / $row_height) * $row_height}]
set corner_height [expr {$corner_top - $core_lly}]
set west_width [region_width u_west $corner_height]
set east_width [region_width u_east $corner_height]
fence host INCLUSIVE [list $corner_east $imem_inner $core_urx $core_ury] u_host

# Put the fabric reset synchronizer with the host port
# Placed beside its reset pin on the south edge, its two flops were 1,300 um from the other 98 fab_clk registers, and
# its clock pins had 233 ps of slew in run18q (150 ps allowed). The reset pin's path to it is asynchronous.
set host_group [$block findGroup host]
foreach inst [$block getInsts] {
  if {[string match u_fab_reset/* [$inst getName]]} {
    $host_group addInst $inst
  }
}
fence west INCLUSIVE [list $core_llx $core_lly [expr {min($core_llx + $west_width, $corner_west)}] $corner_top] u_west
fence east INCLUSIVE [list [expr {max($core_urx - $east_width, $corner_east)}] $core_lly $core_urx $corner_top] u_east

# Pin sides
set ahb_ports [get_ports ahb_*]
set west_ports [get_ports west_*]
set east_ports [get_ports east_*]
set south_ports {}
foreach port [get_ports *] {
  if {![regexp {^(ahb|west|east)_} [get_name $port]]} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -pin_names $ahb_ports -region top:[expr {$block_urx + 20}]-[expr {$core_urx - 20}]
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$core_lly + 10}]-$dmem_top
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$core_lly + 10}]-$dmem_top
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$block_urx + 20}]-[expr {$block_urx + 220}]
place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER)

save_stage 2_1_floorplan
