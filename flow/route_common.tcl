# Clock tree and routing stages

source flow/common.tcl

# Set the global router's layers and their adjustments
# The global router blocks each of its layers over a macro, its top layer too, so with Metal5 on top no route could
# cross a bank east-west, although the detailed router can use Metal5 there between the supply straps. The router
# therefore also gets the layer above Metal5, with no capacity. In run9 this raised Metal5's resources from 896,718
# to 983,979. Metal2 and Metal3 keep most of their tracks free for pin access, which shortens detailed routing.
proc set_global_routing_layers {} {
  set cut [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getUpperLayer]
  set above [[$cut getUpperLayer] getName]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$above
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  set_global_routing_layer_adjustment $above 1.0
}

# Worst and total negative slack of a clock's endpoints at one corner
proc clock_slack {clock delay corner} {
  set paths [find_timing_paths -path_group [list $clock] -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

# Print setup at the slow corner and hold at both corners for each clock, for the recovery and removal checks and
# for the paths under set_max_delay
proc report_clock_slack {title} {
  puts "\n$title"
  puts [format "%-12s %-6s %-5s %9s %11s %9s %9s" group check corner wns_ns tns_ns failing endpoints]
  foreach clock {clk fab_clk asynchronous {path delay}} {
    foreach {delay check corner} {max setup slow min hold slow min hold fast} {
      lassign [clock_slack $clock $delay $corner] worst total failing endpoints
      if {$worst eq ""} continue
      puts [format "%-12s %-6s %-5s %9.3f %11.3f %9d %9d" [string map {" " _} $clock] $check $corner $worst $total \
        $failing $endpoints]
    }
  }
}

# Rising-edge clock arrival at a pin for each corner, midway between early and late, as {corner ns ...}
proc pin_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      dict lappend times $corner [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  set result {}
  dict for {corner values} $times {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $result
}

# Clock pins of a clock's sinks as {registers srams gates}
# all_registers leaves out the clock gates, so they are found by the clock that reaches their clock pin.
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  sta::worst_slack_cmd max
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[dict size [pin_arrivals $pin $clock]]} {
      lappend gates $pin
    }
  }
  return [list $registers $macros $gates]
}

# Driver of the net on a cell's clock or buffer input
proc clock_parent {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

# Last cell of the tree that every register of a clock shares, or "" where the registers part at the port
proc shared_cell {registers} {
  set first [[sta::sta_to_db_pin [lindex $registers 0]] getInst]
  set rank [dict create]
  set path {}
  for {set cell [clock_parent $first]} {$cell ne ""} {set cell [clock_parent $cell]} {
    lappend path $cell
  }
  set index 0
  foreach cell $path {
    dict set rank $cell $index
    incr index
  }
  set shared 0
  set reached [dict create]
  foreach pin [lrange $registers 1 end] {
    set walked {}
    set cell [clock_parent [[sta::sta_to_db_pin $pin] getInst]]
    while {$cell ne "" && ![dict exists $rank $cell] && ![dict exists $reached $cell]} {
      lappend walked $cell
      set cell [clock_parent $cell]
    }
    set meet [expr {$cell eq "" ? "" : [dict exists $rank $cell] ? $cell : [dict get $reached $cell]}]
    foreach other $walked {
      dict set reached $other $meet
    }
    if {$meet eq ""} {
      return ""
    }
    set shared [expr {max($shared, [dict get $rank $meet])}]
  }
  return [lindex $path $shared]
}

# Whether a register clock pin sits behind a clock gate, looking back through the tree's buffers
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Arrival statistics of a set of pins at each corner as {corner {count min mean max worst_pin earliest_pin}}
proc arrival_spread {pins clock} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set stats {}
  foreach pin $pins {
    dict for {corner time} [pin_arrivals $pin $clock] {
      if {![dict exists $stats $corner]} {
        dict set stats $corner [list 0 $time 0.0 $time "" ""]
      }
      lassign [dict get $stats $corner] count low sum high late early
      if {$time >= $high} {
        set high $time
        set late [get_full_name $pin]
      }
      if {$time <= $low} {
        set low $time
        set early [get_full_name $pin]
      }
      dict set stats $corner [list [incr count] $low [expr {$sum + $time}] $high $late $early]
    }
  }
  set result {}
  dict for {corner values} $stats {
    lassign $values count low sum high late early
    dict set result $corner [list $count $low [expr {$sum / $count}] $high $late $early]
  }
  return $result
}

# Print insertion delay and skew of each clock for registers, clock gates and SRAM clock pins apart, with the SRAMs'
# offset from the registers' mean and the part of the insertion that every register shares, and return the worst
# register skew of any clock
proc report_clock_arrivals {clocks} {
  puts [format "%-8s %-9s %-5s %6s %8s %8s %8s %8s" clock sinks corner count min_ns mean_ns max_ns skew_ns]
  set worst 0.0
  set notes {}
  foreach clock $clocks {
    lassign [clock_sinks $clock] registers macros gates
    set spreads {}
    foreach kind {registers gates srams} pins [list $registers $gates $macros] {
      if {![llength $pins]} continue
      dict set spreads $kind [arrival_spread $pins $clock]
      dict for {corner values} [dict get $spreads $kind] {
        lassign $values count low mean high late early
        set skew [expr {$high - $low}]
        puts [format "%-8s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $corner $count $low $mean $high $skew]
        if {$kind eq "registers"} {
          set worst [expr {max($worst, $skew)}]
        }
        lappend notes "$clock $kind $corner: earliest $early, latest $late"
      }
    }
    if {[dict exists $spreads srams] && [dict exists $spreads registers]} {
      dict for {corner values} [dict get $spreads srams] {
        lassign $values - low mean high
        set centre [lindex [dict get $spreads registers $corner] 2]
        lappend notes [format "%s srams %s against the register mean: %+.3f to %+.3f ns" $clock $corner \
          [expr {$low - $centre}] [expr {$high - $centre}]]
      }
    }

    # Shared part of the insertion, at the output of the last cell that every register's clock passes
    if {![llength $registers]} continue
    set shared [shared_cell $registers]
    if {$shared eq ""} {
      lappend notes "$clock registers share no tree cell"
      continue
    }
    set output [get_pins [$shared getName]/[expr {[$shared findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    dict for {corner time} [pin_arrivals $output $clock] {
      set mean [lindex [dict get $spreads registers $corner] 2]
      lappend notes [format "%s registers %s share %.3f ns of their mean %.3f ns (%.0f%%), up to %s" $clock $corner \
        $time $mean [expr {100 * $time / $mean}] [$shared getName]]
    }
  }
  puts [join $notes \n]
  return $worst
}

# Propagate the clocks and read the constraints again, so that the port budgets count from the tree
# Call it ahead of estimate_parasitics, which gives the nets of an ideal clock no wires: a clock report that estimated
# first read run9's register arrivals 1.25 ns early and its skew as 0.653 ns for 0.959.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Drop each cell made since the names in old were taken that overlaps a core's fence without belonging to its group
# (fence_new_cells joins only cells that carry that core's signals alone, and the placed-design check allows only a
# fence's own group in it). Moving such a cell would need legalization, which moves routed neighbours off their
# wires. The nets of dropped diodes keep their antenna violations.
proc drop_stray_cells {old} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
  }
  set dropped 0
  foreach inst [$block getInsts] {
    if {[dict exists $old [$inst getName]]} continue
    set box [$inst getBBox]
    foreach {fence group} $fences {
      if {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] && [$box yMin] < [$fence yMax] &&
          [$fence yMin] < [$box yMax] && [$inst getGroup] ne $group} {
        odb::dbInst_destroy $inst
        incr dropped
        break
      }
    }
  }
  puts "New cells dropped from fences that they may not sit in: $dropped"
}

# Repair the antenna violations that check_antennas finds, then route again, for up to the given number of rounds
proc antenna_rounds {rounds drc_report} {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    set before [cell_names]
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    fence_new_cells $before
    drop_stray_cells $before
    check_placement
    set start [clock seconds]
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
    puts [format "Antenna round %d, detailed route took %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
  }
}
