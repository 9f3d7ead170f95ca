# Spare cells

source flow/common.tcl
load_design $build/3_1_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Measure the placed cells and find the registers
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match sg13g2_*df* [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [microns $x] [microns $y] [$inst getGroup]]
  }
}
set budget [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0}]
puts [format "Cell area %.0f um2, %d registers, spare budget %.0f um2" $cell_area [llength $registers] $budget]

# Cover every register with a cluster. A cluster sits on a register and takes in the registers within 80% of the
# reach, which leaves room for legalization.
set reach [expr {0.8 * $::env(SPARE_REACH)}]
set clusters {}
set uncovered [lsort -real -index 1 [lsort -real -index 0 $registers]]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] cx cy group
  lappend clusters [list $cx $cy $group]
  set left {}
  foreach register $uncovered {
    lassign $register x y
    if {hypot($x - $cx, $y - $cy) > $reach} {
      lappend left $register
    }
  }
  set uncovered $left
}
puts "Spare clusters: [llength $clusters]"

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Spend the flops' share first, then split the rest over the clusters
set flop_master sg13g2_sdfrbp_1
set core_flops 4
set fabric_flops 4
set shared_flops 4
set register_flops 4
set flop_count [expr {3 * $core_flops + $fabric_flops + $shared_flops + $register_flops}]
set flop_area [expr {$flop_count * ([master_area $flop_master] + [master_area sg13g2_tielo] + [master_area sg13g2_tiehi])}]
set cluster_budget [expr {($budget - $flop_area) / [llength $clusters]}]
set menu {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_o21ai_1 sg13g2_and2_1 \
  sg13g2_or2_1 sg13g2_nand3_1 sg13g2_buf_2}
set cluster_cells {}
set area [master_area sg13g2_tielo]
set inputs 0
foreach master $menu {
  set cell_inputs 0
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr cell_inputs
    }
  }
  if {$area + [master_area $master] > $cluster_budget} continue
  lappend cluster_cells $master
  set area [expr {$area + [master_area $master]}]
  incr inputs $cell_inputs
  if {$inputs > 6 * $::env(MAX_FANOUT)} break
}
puts "Cluster: $cluster_cells ([format %.1f $area] um2, $inputs tied inputs)"

# Make one cell and place it
set spare_index 0
proc make_spare {master x y group} {
  global spare_index
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${spare_index}_$master]
  incr spare_index
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# Tie an input to a tie cell, starting a new tie cell every MAX_FANOUT loads
set tie_loads 0
set tie_net NULL
proc tie_low {iterm x y group} {
  global tie_loads tie_net
  if {$tie_net eq "NULL" || $tie_loads >= $::env(MAX_FANOUT)} {
    set tie [make_spare sg13g2_tielo $x $y $group]
    lappend ::untouchable $tie
    set tie_net [odb::dbNet_create [ord::get_db_block] [$tie getName]_L_LO]
    [$tie findITerm L_LO] connect $tie_net
    set tie_loads 0
  }
  $iterm connect $tie_net
  incr tie_loads
}

proc tie_inputs {inst x y group} {
  global tie_net
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {CLK RESET_B}} continue
    tie_low $iterm $x $y $group
  }
}

# Place the gate clusters
set untouchable {}
set gate_area 0.0
foreach cluster $clusters {
  lassign $cluster x y group
  set tie_net NULL
  foreach master $cluster_cells {
    set inst [make_spare $master $x $y $group]
    tie_inputs $inst $x $y $group
    lappend untouchable $inst
    set gate_area [expr {$gate_area + [master_area $master]}]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  }
}

# Place spare flops on both clocks, spread over the registers of each domain. Flops stay free of dont_touch,
# because the clock tree builder stops on one.
proc clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  return [$bterm getNet]
}

proc add_flops {count clock prefix} {
  global flop_master
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no registers match $prefix"
  }
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  for {set i 0} {$i < $count} {incr i} {
    set anchor [lindex $members [expr {($i * [llength $members] + [llength $members] / 2) / $count}]]
    lassign [$anchor getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set group [$anchor getGroup]
    set flop [make_spare $flop_master $x $y $group]
    [$flop findITerm CLK] connect [clock_net $clock]
    set reset [make_spare sg13g2_tiehi $x $y $group]
    set reset_net [odb::dbNet_create $block [$reset getName]_L_HI]
    [$reset findITerm L_HI] connect $reset_net
    [$flop findITerm RESET_B] connect $reset_net
    set ::tie_net NULL
    tie_inputs $flop $x $y $group

    # Shift through the spare like any chain flop
    [$flop findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  }
  puts "Spare flops on $clock near $prefix: $count"
}

add_flops $core_flops clk u_core_a/*
add_flops $core_flops clk u_core_b/*
add_flops $core_flops clk u_core_c/*
add_flops $shared_flops clk {u_[di]mem/*}
add_flops $fabric_flops fab_clk u_host/u_ahb.*
add_flops $register_flops clk u_host/u_regs*

# Add a cluster beside each DMEM bank arbiter
# The respin's east priority rebuilds each arbiter's core, held and east grants, about ten gates a bank when the
# three old drivers are reused, as the respin's dry run on run21b found. The arbiters lie together in the memory
# strip, away from the banks, and the general clusters there hold too few gates for all four.
set arbiter_cells {sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set arbiters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_dmem/g_arbiter\\\[(\d+)\\\]\.u_arbiter/} [$inst getName] -> bank]} {
    dict lappend arbiters $bank $inst
  }
}
if {[dict size $arbiters] != 4} {
  error "found [dict size $arbiters] DMEM bank arbiters, not 4"
}
dict for {bank members} $arbiters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set group [[lindex $members 0] getGroup]
  puts [format "Spare cluster of %d gates beside the arbiter of DMEM bank %d at (%.1f, %.1f)" \
    [llength $arbiter_cells] $bank $x $y]
  set tie_net NULL
  foreach master $arbiter_cells {
    set inst [make_spare $master $x $y $group]
    tie_inputs $inst $x $y $group
    lappend untouchable $inst
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  }
}

global_connect

# Keep repair from resizing or removing the gates and their ties
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Report the spares against the cell area
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
  }
}
set report [open $build/reports/spares.rpt w]
puts $report [format "clusters       %d of %s" [llength $clusters] $cluster_cells]
puts $report [format "spare flops    %d (%s)" $flop_count $flop_master]
puts $report [format "spare area     %.0f um2, %.2f%% of %.0f um2" $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
close $report
puts [exec cat $build/reports/spares.rpt]

save_stage 3_2_spares
