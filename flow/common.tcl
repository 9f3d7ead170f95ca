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
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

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
proc clear_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set box [lindex [$region getBoundaries] 0]
      lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set evicted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    set y [$box yMin]
    set group [$inst getGroup]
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
      lassign $fence region fllx flly furx fury
      if {$x >= $furx || $x + $width <= $fllx || $y >= $fury || $y + $height <= $flly} continue
      set best {}
      foreach {to_x to_y} [list [expr {$fllx - $width}] $y $furx $y $x [expr {$flly - $height}] $x $fury] {
        if {$to_x < $llx || $to_y < $lly || $to_x + $width > $urx || $to_y + $height > $ury} continue
        set blocked 0
        foreach other $fences {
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
        error "no way out of fence [$region getName] for [$inst getName]"
      }
      lassign $best - x y
      $inst setLocation $x $y
      incr evicted
      break
    }
  }
  puts "Cells pulled into their regions: $joined, pushed out of fences: $evicted"
}
