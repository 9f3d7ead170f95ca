# Placed design check

set failures 0
set checks 0
proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Flow settings against the floorplan and scan targets
set targets {
  CORE_UTILIZATION 52 DIE_WIDTH 2322.24 DIE_HEIGHT 1451.52 CORE_MARGIN 20 SRAM_CHANNEL 60 SRAM_GAP 160
  MAX_ROUTING_LAYER Metal5 PIN_HOR_LAYER Metal3 SYNTH_HIERARCHICAL 1 REMOVE_ABC_BUFFERS 1
}
foreach {name value} $targets {
  result setting/$name [expr {[info exists ::env($name)] && $::env($name) eq $value}] \
    "[expr {[info exists ::env($name)] ? $::env($name) : {unset}}] (target $value)"
}
result setting/PIN_VER_LAYER [expr {$::env(PIN_VER_LAYER) in {Metal2 Metal4}}] "$::env(PIN_VER_LAYER) (Metal2 or Metal4)"
result setting/MIN_ROUTING_LAYER [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "$::env(MIN_ROUTING_LAYER)"
result setting/CORE_REGION_SPACING [expr {$::env(CORE_REGION_SPACING) >= 20}] "$::env(CORE_REGION_SPACING) um (at least 20)"
result setting/CORNERS [expr {"slow" in $::env(CORNERS) && "fast" in $::env(CORNERS)}] "$::env(CORNERS)"

# Load the database, its corners and its constraints, noting every query that finds nothing
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
puts "Checking $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# A finished layout's filler cells are taken out of this session's copy (nothing is written back), so that they count
# in no area and stand in no fence
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Filler cells left out: $fillers"

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::real_$command
  proc ::$command {args} [format {
    set found [::real_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
# Judge the main mode, which holds the test pins; the flow's own mode leaves them free and their paths untimed
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::real_$command ::$command
}
result sdc/matches [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "nothing found for: [join $unmatched {; }]" : "every query in the SDC finds objects"}]

# Unconstrained endpoints, leaving out scan inputs that no chain reaches yet
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_lines [split [string trim [sta::redirect_string_end]] "\n"]
set findings {}
set unstitched 0
foreach line $setup_lines {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {/SCD$} $line]} {
    set pin [get_pins -quiet $line]
    if {[llength $pin] && ![llength [get_nets -quiet -of_objects $pin]]} {
      incr unstitched
      continue
    }
  }
  lappend findings $line
}
result sdc/constrained [expr {![llength $findings]}] [expr {[llength $findings] ? "[llength $findings] findings: [join [lrange $findings 0 9] {; }]" : "check_setup is clean"}]
if {$unstitched} {
  puts "INFO sdc/unstitched: $unstitched scan inputs wait for their chains"
}

# Optionally move one bank, to see the check fail
if {[info exists ::env(CHECK_MOVE_MACRO)]} {
  set moved [$block findInst $::env(CHECK_MOVE_MACRO)]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + [ord::microns_to_dbu 50]}] $y
  $moved setPlacementStatus FIRM
  puts "Moved $::env(CHECK_MOVE_MACRO) by 50 um to the east"
}

# Optionally put one cell into the middle fence, to see the fence check fail
if {[info exists ::env(CHECK_STRAY_CELL)]} {
  set stray [$block findInst $::env(CHECK_STRAY_CELL)]
  set fence [lindex [[$block findRegion core_b] getBoundaries] 0]
  $stray setLocation [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]
  puts "Moved $::env(CHECK_STRAY_CELL) into the fence of u_core_b"
}

# Optionally put one cell of u_core_a 10 um west of the fence of u_core_b, to see the separation check fail
if {[info exists ::env(CHECK_CLOSE_CELL)]} {
  set group [$block findGroup core_a]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $group && [$inst isPlaced] && ![$inst isFixed]} break
  }
  set fence [lindex [[$block findRegion core_b] getBoundaries] 0]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {[$fence xMin] - [ord::microns_to_dbu 10] - [[$inst getMaster] getWidth]}]
  set x [expr {$x - $x % [$site getWidth]}]
  $inst setLocation $x [lindex [$inst getLocation] 1]
  puts "Moved [$inst getName] to [format %.2f [microns [expr {[$fence xMin] - $x - [[$inst getMaster] getWidth]}]]] um west of the fence of u_core_b"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
result outline/die [expr {[near $die_width $::env(DIE_WIDTH)] && [near $die_height $::env(DIE_HEIGHT)]}] \
  [format "die %.2f x %.2f um, %.3f:1, %.0f um2 (outline %s x %s um)" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
puts [format "FIGURE die_area_um2 %.0f" [expr {$die_width * $die_height}]]
set margins [list $core_llx $core_lly [expr {$die_width - $core_urx}] [expr {$die_height - $core_ury}]]
set margin_ok 1
foreach margin $margins {
  if {$margin < $::env(CORE_MARGIN) - 0.001 || $margin > $::env(CORE_MARGIN) + 3.78} {
    set margin_ok 0
  }
}
result outline/margin $margin_ok "core inside the die by [join [lmap m $margins {format %.2f $m}] {, }] um (20 um, rounded up to sites and rows)"

# Cells, macros and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= $::env(CORE_UTILIZATION) - 1 && $utilization <= $::env(CORE_UTILIZATION) + 10}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; start %s%%, at most 10 points of growth)" \
    $utilization $cell_area $macro_area $::env(CORE_UTILIZATION)]
puts [format "FIGURE utilization_end %.2f" $utilization]

# Utilization at the floorplan, each flop counted at the area of its scan twin
# The outline is fixed, so the starting figure follows the netlist. It must stay within two points of the 52% that
# sized the outline, or the outline no longer fits the netlist.
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : \
  [file join [file dirname $::env(CHECK_DB)] 2_1_floorplan.odb]}]
if {[file exists $floorplan_file]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set start_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set twin [$floorplan_db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {![$master isBlock] && [string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set master $twin
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set start [expr {100 * $start_area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
  result utilization/start [expr {abs($start - $::env(CORE_UTILIZATION)) <= 2}] \
    [format "%.2f%% of the core in %s (cells with scan flops and macros %.0f um2; outline sized at %s%%, within 2 points)" \
      $start [file tail $floorplan_file] $start_area $::env(CORE_UTILIZATION)]
  puts [format "FIGURE utilization_start %.2f" $start]
  odb::dbDatabase_destroy $floorplan_db
} else {
  result utilization/start 0 "no floorplan database at $floorplan_file"
}

# Macros: count, status, orientation and rows
result macros/count [expr {[llength $macros] == 8}] "[llength $macros] SRAM banks"
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set memory [expr {[string match u_imem/* $name] ? "imem" : "dmem"}]
  set inside [expr {$llx >= $core_llx - 0.001 && $lly >= $core_lly - 0.001 && $urx <= $core_urx + 0.001 && $ury <= $core_ury + 0.001}]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  result macro/$name/legal [expr {$inside && $grid && $status in {FIRM LOCKED COVER}}] \
    [format "at %.2f %.2f, %s, inside the core %s, on the grid %s" $llx $lly $status [expr {$inside ? "yes" : "no"}] [expr {$grid ? "yes" : "no"}]]
  set wanted [expr {$memory eq "imem" ? "R0" : "MX"}]
  result macro/$name/orientation [expr {$orient eq $wanted}] "$orient (pins toward the core need $wanted)"
  dict lappend rows $memory [list $llx $lly $urx $ury $name]
}

# Macros: no overlaps
set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    if {[overlap [$a getBBox] [$b getBBox]]} {
      lappend overlaps "[$a getName] [$b getName]"
    }
  }
}
result macros/overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps {; }] : "none"}]

# Macros: the two blocks, centred, with their channel and gap
foreach memory {imem dmem} {
  if {![dict exists $rows $memory] || [llength [dict get $rows $memory]] != 4} {
    result block/$memory 0 "four banks expected"
    continue
  }
  set banks [lsort -real -index 1 [dict get $rows $memory]]
  set lower [lsort -real -index 0 [lrange $banks 0 1]]
  set upper [lsort -real -index 0 [lrange $banks 2 3]]
  set block_llx [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 0}]]
  set block_urx [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]]
  set centre_offset [expr {($block_llx + $block_urx) / 2 - ($core_llx + $core_urx) / 2}]
  result block/$memory/centred [expr {abs($centre_offset) <= 0.5}] [format "block %.2f to %.2f, %.2f um off the core's centre line" $block_llx $block_urx $centre_offset]
  set aligned [expr {[near [lindex $lower 0 0] [lindex $upper 0 0]] && [near [lindex $lower 1 0] [lindex $upper 1 0]] && \
    [near [lindex $lower 0 1] [lindex $lower 1 1]] && [near [lindex $upper 0 1] [lindex $upper 1 1]]}]
  result block/$memory/rows $aligned "two rows of two banks, aligned"
  set channel [expr {[lindex $upper 0 1] - [lindex $lower 0 3]}]
  result block/$memory/channel [expr {$channel >= $::env(SRAM_CHANNEL) - 0.01 && $channel < $::env(SRAM_CHANNEL) + 4}] \
    [format "%.2f um between the rows (target %s)" $channel $::env(SRAM_CHANNEL)]
  if {$memory eq "imem"} {
    set edge_row $upper
    set inner_row $lower
    set edge_gap [expr {$core_ury - [lindex $upper 0 3]}]
    set side north
  } else {
    set edge_row $lower
    set inner_row $upper
    set edge_gap [expr {[lindex $lower 0 1] - $core_lly}]
    set side south
  }
  result block/$memory/edge [expr {$edge_gap >= -0.01 && $edge_gap < 4}] [format "outer row %.2f um from the %s core edge" $edge_gap $side]
  set gap [expr {[lindex $inner_row 1 0] - [lindex $inner_row 0 2]}]
  result block/$memory/gap [expr {[near $gap $::env(SRAM_GAP) 0.5]}] [format "%.2f um between the inner banks (target %s)" $gap $::env(SRAM_GAP)]
}

# Keep-outs: no row and no cell within the halo of a bank
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    if {[overlap [$other getBBox] $keepout]} {
      lappend intruders "[$other getName] at [$inst getName]"
    }
  }
}
result keepout [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] within $::env(SRAM_HALO) um of a bank: [join [lrange $intruders 0 5] {; }]" : "no row or cell within $::env(SRAM_HALO) um of a bank"}]

# Pin sides and layers
set imem_urx 0
set dmem_ury 0
foreach inst $macros {
  if {[string match u_imem/* [$inst getName]]} {
    set imem_urx [expr {max($imem_urx, [microns [[$inst getBBox] xMax]])}]
  } else {
    set dmem_ury [expr {max($dmem_ury, [microns [[$inst getBBox] yMax]])}]
  }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    incr pins
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
      switch -glob $name {
        ahb_* {
          set ok [expr {$y > $die_height - 1 && $x > $imem_urx && $layer in {Metal2 Metal4}}]
        }
        west_* {
          set ok [expr {$x < 1 && $y <= $dmem_ury && $layer eq "Metal3"}]
        }
        east_* {
          set ok [expr {$x > $die_width - 1 && $y <= $dmem_ury && $layer eq "Metal3"}]
        }
        default {
          set ok [expr {$y < 1 && $layer in {Metal2 Metal4}}]
        }
      }
      if {!$ok} {
        lappend misplaced [format "%s on %s at %.2f %.2f" $name $layer $x $y]
      }
    }
  }
}
result pins [expr {$pins > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their side: [join [lrange $misplaced 0 5] {; }]" : "$pins pins: AHB north east of the instruction memory, streams low on west and east, the rest south"}]

# Core regions: separate fences and separate cells. A core's cells are the members of its fence's group, which
# holds the core's synthesized cells and the repair buffers that carry only its signals.
set boxes {}
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match core_* $name]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
result regions/count [expr {[dict size $boxes] == 3}] "fences: [lsort [dict keys $boxes]]"

# Only a fence's own group may sit in it
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  set fence [lindex [$region getBoundaries] 0]
  set own [lindex [$region getGroups] 0]
  set strays {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst getGroup] eq $own || ![overlap [$inst getBBox] $fence]} continue
    lappend strays [$inst getName]
  }
  result regions/[$region getName]/members [expr {![llength $strays]}] \
    [expr {[llength $strays] ? "[llength $strays] other cells inside: [join [lrange $strays 0 5] {; }]" : "only its own group inside"}]
}

proc box_distance {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  set dx [expr {max(0.0, max($bllx - $aurx, $allx - $burx))}]
  set dy [expr {max(0.0, max($blly - $aury, $ally - $bury))}]
  return [expr {hypot($dx, $dy)}]
}

set spans {}
foreach core_name {a b c} {
  set llx 1e9
  set lly 1e9
  set urx -1e9
  set ury -1e9
  set count 0
  set outside 0
  set group [$block findGroup core_$core_name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne $group || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set llx [expr {min($llx, [microns [$box xMin]])}]
    set lly [expr {min($lly, [microns [$box yMin]])}]
    set urx [expr {max($urx, [microns [$box xMax]])}]
    set ury [expr {max($ury, [microns [$box yMax]])}]
    incr count
  }
  dict set spans $core_name [list $llx $lly $urx $ury]
  if {[dict exists $boxes core_$core_name]} {
    lassign [dict get $boxes core_$core_name] rllx rlly rurx rury
    set inside [expr {$llx >= $rllx - 0.01 && $lly >= $rlly - 0.01 && $urx <= $rurx + 0.01 && $ury <= $rury + 0.01}]
    result regions/u_core_$core_name [expr {$count > 0 && $inside}] \
      [format "%d placed cells within %.1f %.1f %.1f %.1f, fence %.1f %.1f %.1f %.1f" $count $llx $lly $urx $ury $rllx $rlly $rurx $rury]
  }
}
foreach {first second} {a b b c a c} {
  if {[dict exists $boxes core_$first] && [dict exists $boxes core_$second]} {
    set fence_gap [box_distance [dict get $boxes core_$first] [dict get $boxes core_$second]]
    set cell_gap [box_distance [dict get $spans $first] [dict get $spans $second]]
    result regions/apart_$first$second [expr {$fence_gap >= 20 && $cell_gap >= 20}] \
      [format "u_core_%s and u_core_%s: fences %.1f um, cells %.1f um apart (at least 20)" $first $second $fence_gap $cell_gap]
  }
}

# Registers of each core, which must agree, and the three cores in the netlist
set counts {}
foreach core_name {a b c} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_core_${core_name}/* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  lappend counts $count
}
result registers/cores [expr {[lindex $counts 0] > 0 && [llength [lsort -unique $counts]] == 1}] \
  "u_core_a, u_core_b, u_core_c hold [join $counts {, }] registers"
set netlist [open $::env(SYNTH_NETLIST)]
set text [read $netlist]
close $netlist
set core_modules [regexp -all -line {^module \\?dsp_core\$\S+\.u_core_[abc]\M} $text]
set core_instances [regexp -all -line {^\s+\\?dsp_core\$\S+\s+u_core_[abc]\s+\(} $text]
result registers/netlist [expr {$core_modules == 3 && $core_instances == 3}] \
  "$core_modules dsp_core modules and $core_instances core instances in the synthesized netlist"

# Clock gates that the RTL instantiates, kept although the platform bars the cell from mapping
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
set netlist_gates [regexp -all -line {^\s+sg13g2_slgcp_1\s} $text]
result clock_gates [expr {$gates > 0 && $gates == $netlist_gates}] "$gates sg13g2_slgcp_1 placed, $netlist_gates in the synthesized netlist"

# Scan flops and chains
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
result scan/flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"

# Trace each chain back from scan_out to scan_in, through flops of one clock and at most a buffer at the end
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Step back from a net through the buffers that repair put on it, and the delay cells of hold repair
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set chained {}
set chain_faults {}
set stitched 0
for {set i 0} {$i < 8} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set source [$block findBTerm "scan_in\[$i\]"]
  set inst [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$inst ne "" && [is_buffer $inst]} {
    set inst [driver_of [through_buffers [[$inst findITerm A] getNet]]]
  }
  if {$inst eq "" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr stitched
  if {[string match *stage1_q* [$inst getName]]} {
    lappend chain_faults "chain $i ends on the synchronizer stage [$inst getName]"
  }
  set length 0
  set clocks {}
  while {1} {
    incr length
    dict set chained [$inst getName] $i
    lappend clocks [clock_source [$inst findITerm CLK]]
    set net [through_buffers [[$inst findITerm SCD] getNet]]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $i breaks at [$inst getName]"
      break
    }
    if {[lsearch [$net getBTerms] $source] >= 0} {
      break
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $i leaves the scan flops at [$net getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $i mixes clocks $clocks"
  }
  puts "INFO scan/chain$i: $length flops on $clocks"
}
if {$stitched} {
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      incr missing
    }
  }
  result scan/chains [expr {$stitched == 8 && !$missing && ![llength $chain_faults]}] \
    "$stitched of 8 chains, [dict size $chained] flops chained, $missing left out[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 5] {; }]" : ""}]"
} else {
  puts "INFO scan/chains: not stitched yet"
}

# Optionally hang one spare flop on the root net of its clock, to see the tree leaf check fail
if {[info exists ::env(CHECK_SPARE_ON_ROOT)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} break
  }
  set clock_pin [$inst findITerm CLK]
  set root [[$block findBTerm [clock_source $clock_pin]] getNet]
  $clock_pin disconnect
  $clock_pin connect $root
  puts "Moved the clock pin of [$inst getName] to the root net [$root getName]"
}

# Spare cells: their share of the area, flops on both clocks and a gate near every register
set spare_area 0.0
set other_area 0.0
set spare_gates {}
set spare_flops {}
set spare_flop_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![string match spare_* [$inst getName]]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    dict incr spare_flops [clock_source [$inst findITerm CLK]]
    lappend spare_flop_insts $inst
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    lappend spare_gates $inst
  }
}
if {[llength $spare_gates]} {
  set share [expr {100 * $spare_area / $other_area}]
  result spares/area [expr {$share >= 2 && $share <= 3}] [format "%.0f um2, %.2f%% of the other cells" $spare_area $share]
  result spares/flops [expr {[dict exists $spare_flops clk] && [dict exists $spare_flops fab_clk]}] "spare flops by clock: $spare_flops"
  set reach $::env(SPARE_REACH)
  set buckets {}
  foreach inst $spare_gates {
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    dict lappend buckets "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" [list $x $y]
  }
  set worst 0.0
  set far 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set nearest 1e9
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {int($x / $reach) + $i}],[expr {int($y / $reach) + $j}]"
        if {![dict exists $buckets $key]} continue
        foreach point [dict get $buckets $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
      incr far
    }
  }
  result spares/reach [expr {$far == 0}] [format "%d registers beyond %s um of a spare gate; the farthest is %.1f um away" $far $reach $worst]

  # Spare flops in the scan chains
  if {$stitched} {
    set unchained {}
    foreach inst $spare_flop_insts {
      if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
      }
    }
    result spares/chains [expr {[llength $spare_flop_insts] > 0 && ![llength $unchained]}] \
      [expr {[llength $unchained] ? "[llength $unchained] spare flops outside the chains: [lrange $unchained 0 5]" : "all [llength $spare_flop_insts] spare flops in the chains"}]
  } else {
    puts "INFO spares/chains: not stitched yet"
  }

  # Spare flops on clock tree leaves. A leaf is a net driven by a tree buffer that feeds no further buffer, where a
  # dummy load of the tree, a buffer that drives nothing, does not count.
  set tree_built 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set tree_built 1
      break
    }
  }
  if {$tree_built} {
    set off_leaf {}
    foreach inst $spare_flop_insts {
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      set leaf [expr {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]}]
      if {$leaf} {
        foreach load [$net getITerms] {
          set branch [[$load getInst] findITerm X]
          if {[$load isInputSignal] && $branch ne "NULL" && [$branch getNet] ne "NULL" && \
            [llength [[$branch getNet] getITerms]] > 1} {
            set leaf 0
          }
        }
      }
      if {!$leaf} {
        lappend off_leaf "[$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    result spares/leaves [expr {[llength $spare_flop_insts] > 0 && ![llength $off_leaf]}] \
      [expr {[llength $off_leaf] ? "[llength $off_leaf] spare flops off the tree leaves: [join [lrange $off_leaf 0 5] {; }]" : "all [llength $spare_flop_insts] spare flops on clock tree leaves"}]
  } else {
    puts "INFO spares/leaves: no clock tree in this database"
  }
} else {
  puts "INFO spares: none yet"
}

# Routing layers
set top_layer [[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set above {}
# Each wire is decoded: a path, junction or short names its layer, and a via the layer that it reaches
set decoder [odb::new_dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend above [$net getName]
      break
    }
  }
}
odb::delete_dbWireDecoder $decoder
puts "INFO layers: $wired signal nets with detailed wires decoded"
result layers/signals [expr {![llength $above] && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  [expr {[llength $above] ? "nets above $::env(MAX_ROUTING_LAYER): [lrange $above 0 5]" : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"}]

# Supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply/pins [expr {![llength $open]}] [expr {[llength $open] ? "[llength $open] unconnected: [lrange $open 0 5]" : "every supply pin is on VDD or VSS"}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}]
  set grid_ok [expr {$wires > 0 && ![catch {check_power_grid -net $net_name} message]}]
  result supply/$net_name $grid_ok [expr {$grid_ok ? "grid connected" : "grid missing or open"}]
}

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
