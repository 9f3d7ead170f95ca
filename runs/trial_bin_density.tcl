# Trial: local cell density before legalization, and where the legalizer moves cells
# make run-script SCRIPT=runs/trial_bin_density.tcl BUILD=<folder whose flow/ holds 3_4_repair.odb>

source flow/common.tcl
read_db $build/3_4_repair.odb
set block [ord::get_db_block]
set bin [dbu 20]

# Sum cell area in 20 um bins, with the row area of each bin, and report the bins over 90%
proc bin_density {label} {
  global block bin
  array set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
  }
  set full [expr {double($bin) * $bin}]
  set counts {0 0 0}
  set worst {}
  foreach key [array names used] {
    set density [expr {$used($key) / $full}]
    if {$density > 1.0} {
      lset counts 2 [expr {[lindex $counts 2] + 1}]
    } elseif {$density > 0.9} {
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    } elseif {$density > 0.8} {
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    }
    lappend worst [list $density $key]
  }
  puts [format "TRIAL %s: bins of 20 um over 80%%: %d, over 90%%: %d, over 100%%: %d" $label {*}$counts]
  foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 14] {
    lassign $item density key
    lassign [split $key ,] bx by
    puts [format "TRIAL   %5.0f%% at %7.1f %7.1f um" [expr {100 * $density}] [microns [expr {$bx * $bin}]] [microns [expr {$by * $bin}]]]
  }
}
bin_density "after repair, before legalization"

# Legalize as the detail stage does, and measure the moves by 100 um tile
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getLocation]
}
clear_fences
detailed_placement
array set moved {}
array set far {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} continue
  lassign $start($name) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance < 5} continue
  set key [expr {$x0 / [dbu 100] * 100}],[expr {$y0 / [dbu 100] * 100}]
  set moved($key) [expr {[info exists moved($key)] ? $moved($key) + $distance : $distance}]
  if {$distance > 30} {
    set far($key) [expr {[info exists far($key)] ? $far($key) + 1 : 1}]
  }
}
puts "TRIAL legalizer moves over 5 um, summed by 100 um tile of the start point (um, cells moved over 30 um)"
foreach key [lrange [lsort -command {apply {{a b} {expr {$::moved($b) > $::moved($a) ? 1 : -1}}}} [array names moved]] 0 19] {
  puts [format "TRIAL   tile %-12s %8.0f um %5d" $key $moved($key) [expr {[info exists far($key)] ? $far($key) : 0}]]
}
bin_density "after legalization"
