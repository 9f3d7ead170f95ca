# Stage set-up

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set sram_name RM_IHPSG13_1P_256x48_c2_bm_bist

# Read both corners, a database and the constraints
proc load_design {db} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  puts "Reading $db"
  read_db $db
  read_sdc $::env(SDC_FILE)
  set_corner_rc
  set_dont_use $::env(DONT_USE_CELLS)
}

source flow/corner_rc.tcl

# Write the stage's database
proc save_stage {name} {
  set path $::build/$name.odb
  puts "Writing $path"
  write_db $path
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Move each cell into its own region and out of every exclusive fence that it does not belong to. The global placer
# and the resizer leave some cells on the wrong side of a fence edge, and the legalizer searches only nearby sites.
# The legalizer also keeps other cells out of an inclusive region, so a loose cell found in one joins its group.
# With a dict of names in only, the other cells stay where they are.
proc clear_fences {{only {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  set guides {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend guides [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Treat the hard placement blockages like fences that have no members
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend fences [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  set evicted 0
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict size $only] && ![dict exists $only [$inst getName]]} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    set y [$box yMin]
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      set centre_x [expr {$x + $width / 2}]
      set centre_y [expr {$y + $height / 2}]
      foreach guide $guides {
        lassign $guide guide_group gllx glly gurx gury
        if {$centre_x >= $gllx && $centre_x < $gurx && $centre_y >= $glly && $centre_y < $gury} {
          $guide_group addInst $inst
          set group $guide_group
          incr adopted
          break
        }
      }
    }
    set own NULL
    set limit [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set own [$group getRegion]
      set region_box [lindex [$own getBoundaries] 0]
      set limit [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
    }
    lassign $limit llx lly urx ury

    # Pull a member into its region
    if {$own ne "NULL" && ($x < $llx || $y < $lly || $x + $width > $urx || $y + $height > $ury)} {
      set x [expr {min(max($x, $llx), $urx - $width)}]
      set y [expr {min(max($y, $lly), $ury - $height)}]
      $inst setLocation $x $y
      incr joined
    }
    if {$own ne "NULL" && [$own getRegionType] eq "EXCLUSIVE"} continue

    # Push any other cell out of a fence across the nearest edge that leads to free space
    foreach fence $fences {
      lassign $fence fence_name fllx flly furx fury
      if {$x >= $furx || $x + $width <= $fllx || $y >= $fury || $y + $height <= $flly} continue
      set best {}
      foreach {to_x to_y} [list [expr {$fllx - $width}] $y $furx $y $x [expr {$flly - $height}] $x $fury] {
        if {$to_x < $llx || $to_y < $lly || $to_x + $width > $urx || $to_y + $height > $ury} continue
        set blocked 0
        foreach other [concat $fences [expr {$own eq "NULL" ? $guides : {}}]] {
          lassign $other - ollx olly ourx oury
          if {$to_x < $ourx && $to_x + $width > $ollx && $to_y < $oury && $to_y + $height > $olly} {
            set blocked 1
          }
        }
        if {$blocked} continue
        set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $to_x $to_y]
        }
      }
      if {$best eq ""} {
        error "no way out of $fence_name for [$inst getName]"
      }
      lassign $best - x y
      $inst setLocation $x $y
      incr evicted
      break
    }
  }
  puts "Cells pulled into their regions: $joined, joined to the region they sit in: $adopted, pushed out of fences: $evicted"
}

# Names of the cells in the block
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Owner of a cell: the core fence whose group holds it, else shared
proc owner {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL" && [[$group getRegion] getRegionType] eq "EXCLUSIVE"} {
    return [$group getName]
  }
  return shared
}

# Owners of the cells that drive a new cell, looking back through other new cells
proc source_owners {inst} {
  global before source_memo
  if {[info exists source_memo($inst)]} {
    return $source_memo($inst)
  }
  set source_memo($inst) {}
  set owners {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend owners shared
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[dict exists $before [$driver getName]]} {
        lappend owners [owner $driver]
      } else {
        lappend owners {*}[source_owners $driver]
      }
    }
  }
  set source_memo($inst) [lsort -unique $owners]
  return $source_memo($inst)
}

# Owners of the cells that a new cell drives, looking forward through other new cells
proc load_owners {inst} {
  global before load_memo
  if {[info exists load_memo($inst)]} {
    return $load_memo($inst)
  }
  set load_memo($inst) {}
  set owners {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend owners shared
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      if {[dict exists $before [$load getName]]} {
        lappend owners [owner $load]
      } else {
        lappend owners {*}[load_owners $load]
      }
    }
  }
  set load_memo($inst) [lsort -unique $owners]
  return $load_memo($inst)
}

# Whether a cell is an antenna diode on a net that reaches a pin of the group
# A diode holds no state, so one beside a core's input may join that core's fence although the net comes from
# shared logic.
proc diode_owner {inst group} {
  if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# Join each cell made since the names in old were taken to the fence that it was placed in, but only if it carries
# that core's signals alone, whether from the core or to it. Any other cell there would let one upset reach two
# copies, so clear_fences moves it out.
proc fence_new_cells {old} {
  global before source_memo load_memo
  set before $old
  array unset source_memo
  array unset load_memo
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
  }
  set new 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr new
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {fence group} $fences {
      if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} continue
      set name [$group getName]
      if {[source_owners $inst] eq [list $name] || [load_owners $inst] eq [list $name] || [diode_owner $inst $group]} {
        $group addInst $inst
        incr joined
      }
      break
    }
  }
  puts "New cells: $new, joined to the fence they sit in: $joined"
}

# The rebuffer cell that is the only load of a rebuffer cell, and the rebuffer cell that drives one alone
proc rebuffer_load {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc rebuffer_driver {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [rebuffer_load [$iterm getInst]] eq $inst} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Signal net on a cell's output (output 1) or input (output 0)
proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Remove chains of four or more single-load rebuffer cells, which legalization would spread into long wires
proc remove_rebuffer_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set chain [list $inst]
    while {[set next [rebuffer_load [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    if {[llength $chain] >= 4 && [rebuffer_driver $inst] eq ""} {
      lappend chains $chain
    }
  }

  # The resizer removes the cells, so that its own record of the buffers that it inserted stays true: in run27's
  # detailed-placement stage, cells taken out of the database behind it (113 of 7 chains, made by the repair in the
  # same session) left repair_design a pin that no longer existed (ORD-2018). remove_buffers takes its arguments
  # through get_cells, and with an empty list, or names that match nothing, it removes every buffer, the clock tree's
  # too, so it gets the timer's own instance objects, each found by its exact name, and only a whole chain.
  set removed 0
  set count [llength [[ord::get_db_block] getInsts]]
  foreach chain $chains {
    set source [signal_net [lindex $chain 0] 0]
    set sink [signal_net [lindex $chain end] 1]
    if {$source eq "NULL" || $sink eq "NULL" || [llength [$sink getBTerms]]} continue
    set cells {}
    foreach inst $chain {
      set cell [sta::find_instance [$inst getName]]
      if {$cell ne "NULL" && $cell ne ""} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != [llength $chain]} {
      puts "Rebuffer chain from [[lindex $chain 0] getName] kept: [llength $cells] of [llength $chain] cells found"
      continue
    }
    remove_buffers {*}$cells
    incr removed [llength $chain]
  }
  set left [llength [[ord::get_db_block] getInsts]]
  if {$count - $left != $removed} {
    error "removing $removed rebuffer cells took [expr {$count - $left}] cells out of the design"
  }
  puts "Rebuffer cells in chains: $removed removed from [llength $chains] chains"
  if {$removed} {
    estimate_parasitics -placement
  }
}
