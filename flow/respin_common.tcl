# Respin ECO procedures

source flow/route_common.tcl

# Write every cell with its place and its signal pins, and every port, for the patch script
proc write_connections {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set fields [list I [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [expr {[$iterm isOutputSignal] ? "O" : [$iterm isInputSignal] ? "I" : "B"}]
      lappend fields [[$iterm getMTerm] getName] $direction [$net getName]
    }
    puts $file [join $fields \t]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $file [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
  close $file
}

# Each cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# Derive the patch of one change from the respin netlist and the database as it stands, and read its edits
proc derive_patch {change scope last} {
  global build
  set connections $build/reports/${change}_connections.tsv
  set patch $build/reports/${change}_patch.tcl
  write_connections $connections
  set command [list python3 scripts/respin_patch.py --layout $connections --synthesis $::env(RESPIN_NETLIST) \
    --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --top $::env(DESIGN_NAME) \
    --scope $scope --prefix $change --reach $::env(RESPIN_SPARE_REACH) --max-fanout $::env(MAX_FANOUT) --out $patch]
  if {$last} {
    lappend command --last
  }
  puts "Deriving the patch of $scope"
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    error "no patch for $change: $message"
  }
  source $patch
  return [list $patch_edits $patch_report]
}

# Find a net by name, or make it if the edit asks for a new one
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name
  set net [$block findNet $name]
  if {$kind eq "old" && $net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Apply the edits, and return every net whose pins changed
proc apply_patch {edits} {
  set block [ord::get_db_block]
  set touched [dict create]
  set connected 0
  set untouchable {}
  foreach edit $edits {
    lassign $edit action inst_name pin reference
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "the patch names cell $inst_name, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }

    # Spare gates are dont_touch, so that repair leaves them alone; the mark is lifted for the edit and restored
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouchable $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
    }
    if {$action eq "disconnect"} {
      $iterm disconnect
      continue
    }
    if {$old ne "NULL"} {
      error "[$inst getName]/$pin is still on [$old getName]"
    }
    set net [patch_net $reference]
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "  connect [$inst getName]/$pin to [$net getName]"
    incr connected
  }

  foreach inst [lsort -unique $untouchable] {
    $inst setDoNotTouch 1
  }

  # Drop nets that the edits left without pins
  foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
  puts "Patch: $connected pins connected, [dict size $touched] nets touched"
  return [dict values $touched]
}

# Whether any signal net has detailed wires
proc has_detailed_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Patch one change and route its nets again. Only pins change: every cell keeps its master and place, fill
# included, so the layers below Metal1 stay as they are.
proc respin_change {change scope last} {
  global build
  set block [ord::get_db_block]
  set before [cell_places]
  set routed [has_detailed_wires]
  lassign [derive_patch $change $scope $last] edits report
  foreach line $report {
    puts "  $line"
  }

  # Reconnect the spares inside an incremental global route
  set_global_routing_layers
  global_route -start_incremental
  set touched [apply_patch $edits]
  set destroyed 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Wires taken off: $destroyed nets"
  set congestion_report $build/reports/${change}_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
  puts "Incremental global route overflow: [expr {$overflow ? "yes, see $congestion_report" : "none"}]"
  if {$overflow} {
    error "the incremental global route of $change overflows"
  }
  puts "Global route of the [llength $touched] touched nets, routed again:"
  report_wire_length -net [lmap net $touched {$net getName}] -global_route -summary

  # Route the touched nets in detail, where the database has detailed routes
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {$routed} {
    set drc_report $build/reports/${change}_drc.rpt
    set start [clock seconds]
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
    puts [format "%s detailed route took %.1f min" $change [expr {([clock seconds] - $start) / 60.0}]]
    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    puts "$change detailed route violations: $violations"
    report_wire_length -net [lmap net $touched {$net getName}] -detailed_route -summary
    check_antennas -report_file $build/reports/${change}_antennas.rpt
  } else {
    puts "NOTE: the start database has global routes only, so the detailed route and the antenna check are skipped"
  }

  # Hold every cell to its master and place
  set after [cell_places]
  set changed {}
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      lappend changed $name
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "$change added, moved, resized or removed [llength $changed] cells: [lrange $changed 0 9]"
  }
  puts "$change: [dict size $after] cells, every one with its master and place unchanged"
}
