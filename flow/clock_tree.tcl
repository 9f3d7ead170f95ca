# Clock tree from the floorplan

# Region of a clock sink
# The cores, the stream engines, the host port and the memory channels between the bank rows keep their own regions.
# An SRAM whose clock pin faces a channel joins the channel, and any other sink outside every region goes north or
# south of the cores' band.
proc clock_region {iterm clock} {
  set inst [$iterm getInst]
  set group [$inst getGroup]
  set name [expr {$group eq "NULL" ? "" : [$group getName]}]
  if {$clock eq "fab_clk"} {
    return [expr {$name eq "host" ? "host" : "south"}]
  }
  if {$name ne ""} {
    return $name
  }
  lassign [$iterm getAvgXY] - x y
  if {[set channel [channel_at $x $y]] ne "NULL"} {
    return [$channel getName]
  }
  set die [[ord::get_db_block] getDieArea]
  return [expr {2 * $y > [$die yMin] + [$die yMax] ? "north" : "south"}]
}

# Group of the memory channel that holds a point, within a micron of its edge
proc channel_at {x y} {
  set margin [dbu 1]
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match *_channel [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && \
      $y <= [$box yMax] + $margin} {
      return [lindex [$region getGroups] 0]
    }
  }
  return NULL
}

# Join the tree's cells that stand in a memory channel to the channel's group
# The channels are exclusive regions for the banks' own flops, and the legalizer would otherwise push a clock buffer
# or gate out across a bank. The channel's nets then cross the bank through the gap between the banks, which made
# run19's capture registers 1.4 ns late on the global routes. Clock cells carry no bank signal, so they may join.
proc join_channels {clock} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL" || !([string match clock_tree_${clock}_* [$inst getName]] || [string match *lgcp* $name])} continue
    set box [$inst getBBox]
    set group [channel_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "  $clock: $joined clock cells joined to the memory channels"
}

# A node of the planned tree is a list {x y kind reference children}: kind pin has an input ITerm as its reference,
# kinds gate and fixed_gate a clock gate instance with its one child, kind buffer a buffer still to be made.
proc pin_node {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] - x y
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y pin $iterm {}]
}

proc buffer_node {children} {
  set x 0.0
  set y 0.0
  foreach child $children {
    set x [expr {$x + [lindex $child 0]}]
    set y [expr {$y + [lindex $child 1]}]
  }
  set count [llength $children]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] buffer {} $children]
}

# Split nodes into a number of groups by cutting the longer side of their bounding box, so that the groups are compact
# and of nearly equal size
proc split_nodes {nodes groups} {
  if {$groups <= 1 || [llength $nodes] <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set left [expr {$groups / 2}]
  set cut [expr {[llength $nodes] * $left / $groups}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_nodes [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# Buffer nodes over groups of at most size nodes
proc cluster_level {nodes size} {
  set groups [expr {int(ceil([llength $nodes] / double($size)))}]
  set parents {}
  foreach group [split_nodes $nodes $groups] {
    while {[llength $group] > $size} {
      lappend parents [buffer_node [lrange $group 0 [expr {$size - 1}]]]
      set group [lrange $group $size end]
    }
    lappend parents [buffer_node $group]
  }
  return $parents
}

# Leaf buffers over pins, a cluster never holding cells of two fences
proc leaf_level {pins} {
  set by_owner [dict create]
  foreach iterm $pins {
    dict lappend by_owner [owner [$iterm getInst]] [pin_node $iterm]
  }
  set leaves {}
  dict for {fence nodes} $by_owner {
    lappend leaves {*}[cluster_level $nodes $::env(CLOCK_FANOUT)]
  }
  return $leaves
}

# Plan the subtree of a clock gate: leaf buffers over its registers, full clusters up to one buffer, which the gate
# drives alone. Returns the gate node and its level.
proc gate_node {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set nodes [leaf_level $pins]
  set level 1
  while {[llength $nodes] > 1} {
    set nodes [cluster_level $nodes $::env(CLOCK_FANOUT)]
    incr level
  }
  set top [lindex $nodes 0]

  # Keep a gate that cannot follow its registers into a core fence where it is, with its buffer beside it
  set owners [lsort -unique [lmap iterm $pins {owner [$iterm getInst]}]]
  if {$owners ne [list [owner $gate]] && !([llength $owners] == 1 && [string match *_channel $owners])} {
    set box [$gate getBBox]
    lset top 0 [expr {[$box xMax] + [dbu 3]}]
    lset top 1 [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [list [lindex $top 0] [lindex $top 1] fixed_gate $gate [list $top]] [expr {$level + 1}]]
  }
  return [list [list [lindex $top 0] [lindex $top 1] gate $gate [list $top]] [expr {$level + 1}]]
}

# Plan a region up to exactly depth levels, or return {} if it needs more. Nodes of one level are clustered into
# buffers of the next, and each gate joins the level that its own subtree gives it, so every register sees the same
# number of stages. Upper clusters are made just large enough to end at the depth.
proc plan_region {pins gates depth} {
  set nodes [leaf_level $pins]
  for {set level 1} {$level < $depth} {incr level} {
    if {[dict exists $gates $level]} {
      lappend nodes {*}[dict get $gates $level]
    }
    set count [llength $nodes]
    set size [expr {min($::env(CLOCK_FANOUT), max(2, int(ceil(pow($count, 1.0 / ($depth - $level)) - 1e-9))))}]
    set nodes [cluster_level $nodes $size]
  }
  if {[dict exists $gates $depth]} {
    lappend nodes {*}[dict get $gates $depth]
  }
  if {[llength $nodes] != 1 || [llength [dict keys $gates]] && [tcl::mathfunc::max {*}[dict keys $gates]] > $depth} {
    return {}
  }
  return [lindex $nodes 0]
}

# Input capacitance of a pin at the slow corner in pF
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_capacitances($key)
}

# Smallest buffer whose drive carries a load at the stage load, else the largest
# Every buffer stage then has about the same delay, and the small regions' sparse upper levels are not faster than
# the cores' full ones.
proc buffer_for_load {load} {
  foreach name $::env(CLOCK_BUFFERS) {
    regexp {_(\d+)$} $name -> drive
    if {$load <= $drive * $::env(CLOCK_STAGE_LOAD)} break
  }
  return [[ord::get_db] findMaster $name]
}

# Make the planned buffers and nets below a node and return the node's input ITerm
proc build_node {node level name} {
  global tree_count
  lassign $node x y kind reference children
  if {$kind eq "pin"} {
    return $reference
  }
  set block [ord::get_db_block]
  if {$kind in {gate fixed_gate}} {

    # Move the gate beside the buffer that it drives
    if {$kind eq "gate"} {
      set box [$reference getBBox]
      $reference setLocation [expr {$x - [$box getDX]}] [expr {$y - [$box getDY] / 2}]
    }
    set net [[$reference findITerm GCLK] getNet]
    set input [build_node [lindex $children 0] [expr {$level - 1}] $name]
    $input connect $net
    return [$reference findITerm CLK]
  }

  # Estimate the load from the children's pins and a Steiner length of the larger of the bounding box and two
  # thirds of the star from the centroid
  set inputs {}
  set load 0.0
  set star 0
  set xs {}
  set ys {}
  foreach child $children {
    set input [build_node $child [expr {$level - 1}] $name]
    lappend inputs $input
    set load [expr {$load + [pin_capacitance $input]}]
    lassign $child child_x child_y
    lappend xs $child_x
    lappend ys $child_y
    set star [expr {$star + abs($child_x - $x) + abs($child_y - $y)}]
  }
  lappend xs $x
  lappend ys $y
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
  set wire [microns [expr {max($box, 2 * $star / 3)}]]
  set load [expr {$load + $wire * $::env(CLOCK_WIRE_CAPACITANCE)}]

  set master [buffer_for_load $load]
  set id [incr tree_count]
  set inst [odb::dbInst_create $block $master clock_tree_${name}_${level}_$id]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_net_${name}_${level}_$id]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach input $inputs {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  return [$inst findITerm A]
}

# Build the tree of one clock
# The port drives one root buffer, the root a centre buffer, the centre one buffer for each branch of the trunk and
# each branch the roots of its regions. Every region is planned to the same depth.
proc build_clock_tree {clock branches} {
  global tree_count tree_depth
  set tree_count 0
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  puts "Building the tree of $clock"

  # Sort the sinks into regions
  set pins [dict create]
  set gates [dict create]
  set gate_count 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lassign [gate_node $inst] node level
      set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set region [clock_region [lindex $loads 0] $clock]
      dict set gates $region $level [concat [expr {[dict exists $gates $region $level] ? [dict get $gates $region $level] : {}}] [list $node]]
      incr gate_count
    } else {
      dict lappend pins [clock_region $iterm $clock] $iterm
    }
  }
  set regions [lsort -unique [concat [dict keys $pins] [dict keys $gates]]]
  foreach region $regions {
    foreach table {pins gates} {
      if {![dict exists [set $table] $region]} {
        dict set $table $region {}
      }
    }
    puts [format "  region %-7s %5d pins, gates by level: %s" $region [llength [dict get $pins $region]] \
      [join [lmap {level nodes} [dict get $gates $region] {format "%d:%d" $level [llength $nodes]}] " "]]
  }

  # Find the least depth that every region reaches
  for {set depth 1} {$depth < 12} {incr depth} {
    set roots [dict create]
    foreach region $regions {
      set root [plan_region [dict get $pins $region] [dict get $gates $region] $depth]
      if {$root eq ""} break
      dict set roots $region $root
    }
    if {[dict size $roots] == [llength $regions]} break
  }
  if {[dict size $roots] != [llength $regions]} {
    error "the regions of $clock need more than $depth levels"
  }
  puts "  $clock: [llength $regions] regions at depth $depth, $gate_count clock gates"

  # Plan the trunk
  set taps {}
  dict for {branch members} $branches {
    set children [lmap region $members {
      if {![dict exists $roots $region]} continue
      dict get $roots $region
    }]
    if {[llength $children]} {
      lappend taps [buffer_node $children]
    }
  }
  set centre [buffer_node $taps]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [list $port_x $port_y buffer {} [list $centre]]

  # Make the cells and nets, and hang the root on the port
  set input [build_node $root [expr {$depth + 3}] $clock]
  $input connect $port_net
  set root_inst [$input getInst]
  set core [$block getCoreArea]
  set height [[$root_inst getMaster] getHeight]
  set width [[$root_inst getMaster] getWidth]
  $root_inst setLocation [expr {min(max($port_x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($port_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  join_channels $clock
  set tree_depth($clock) [expr {$depth + 3}]
  puts "  $clock: $tree_count buffers, $tree_depth($clock) stages from the port to every register"
}

# Late rising clock arrival of a pin at the slow corner in ns
proc late_arrival {pin clock} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrival
}

# Tree buffer of a level above a register clock pin
proc tree_ancestor {iterm clock level} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match clock_tree_${clock}_${level}_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# Balance the subtrees below one level by sizing their top buffers
# A subtree whose registers and SRAM pins arrive early on average gets the next smaller buffer, a late one the next larger, which
# shifts it by 30 to 100 ps at the slow corner. The wires are estimated from placement each round, with the clock
# wires at the values of a middle layer: the platform's clock estimate is four times as resistive as Metal4 and
# Metal5, where the global router takes the long branches, and balancing on it left run19's remote regions early by
# up to 0.26 ns on the global routes.
proc balance_level {clock level rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sinks [concat {*}[lrange [clock_sinks $clock] 0 1]]
  set_wire_rc -clock -layer $::env(CLOCK_BALANCE_LAYER)
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin $sinks {
      set buffer [tree_ancestor [sta::sta_to_db_pin $pin] $clock $level]
      if {$buffer eq ""} continue
      dict lappend arrivals $buffer [late_arrival $pin $clock]
    }
    set means [dict map {buffer times} $arrivals {expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}}]
    set values [dict values $means]
    set target [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
    set resized 0
    dict for {buffer mean} $means {
      set names $::env(CLOCK_BUFFERS)
      set index [lsearch $names [[$buffer getMaster] getName]]
      set step [expr {$mean < $target - $::env(CLOCK_BALANCE_TOLERANCE) ? -1 :
        $mean > $target + $::env(CLOCK_BALANCE_TOLERANCE) ? 1 : 0}]
      if {!$step || $index + $step < 0 || $index + $step >= [llength $names]} continue
      $buffer swapMaster [$db findMaster [lindex $names [expr {$index + $step}]]]
      incr resized
    }
    puts [format "  %s level %d round %d: %d subtrees from %.3f to %.3f ns, %d resized" $clock $level $round \
      [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $resized]
    if {!$resized} break
  }
  set_corner_rc
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}
