# Scan chains

source flow/common.tcl
load_design $build/3_2_spares.odb
set block [ord::get_db_block]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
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

# Sort the scan flops by clock, and pair each synchronizer's first stage with the flop that its output feeds
set domains [dict create clk {} fab_clk {}]
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {clk fab_clk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  if {[string match *stage1_q* [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set second_stages [$inst getName] [$load getInst]
      }
    }
  }
  dict lappend domains $clock $inst
}
set followers [dict values $second_stages]
foreach clock {clk fab_clk} {
  set leading {}
  foreach inst [dict get $domains $clock] {
    if {$inst ni $followers} {
      lappend leading $inst
    }
  }
  dict set domains $clock $leading
}

# Order a domain's flops along a snake of 40 um bands from south to north
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([microns $y] / 40)}]
    set key [expr {$band % 2 ? -[microns $x] : [microns $x]}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc expand {insts} {
  global second_stages
  set chain {}
  foreach inst $insts {
    lappend chain $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend chain [dict get $second_stages [$inst getName]]
      dict unset second_stages [$inst getName]
    }
  }
  return $chain
}

set core_order [expand [snake [dict get $domains clk]]]
set fabric_order [expand [snake [dict get $domains fab_clk]]]
if {[dict size $second_stages]} {
  error "synchronizer first stages left out of the chains: [dict keys $second_stages]"
}

# Split the core domain into chains 0 to 6; chain 7 is the fabric domain
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $core_order]
set start 0
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set end [expr {($i + 1) * $count / $core_chains - 1}]
  # Keep both stages of a synchronizer in one chain, so that no chain ends on a first stage
  while {$end < $count - 1 && [string match *stage1_q* [[lindex $core_order $end] getName]]} {
    incr end
  }
  lappend chains [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}
lappend chains $fabric_order

# Net on a pin, made if the pin has none
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out, replacing the tie that held scan_out low
set report [open $build/reports/scan_chains.rpt w]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  set input [$block findBTerm "scan_in\[$i\]"]
  set output [$block findBTerm "scan_out\[$i\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$i"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [pin_net [$inst findITerm Q]]
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set last [lindex $chain end]
  set out_net [[$last findITerm Q] getNet]
  if {[llength [$out_net getBTerms]]} {
    # A flop that already drives a port gets a buffer of its own toward scan_out
    set out_net [odb::dbNet_create $block "scan_out_$i"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$i"]
    [$buffer findITerm A] connect [[$last findITerm Q] getNet]
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  $output connect $out_net
  set clock [clock_source [[lindex $chain 0] findITerm CLK]]
  puts $report [format "chain %d  %-7s %5d flops  from %s to %s" $i $clock [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
}
close $report
puts [exec cat $build/reports/scan_chains.rpt]

# Legalize the spares and chain buffers
global_connect
clear_fences
detailed_placement

save_stage 3_3_stitch
