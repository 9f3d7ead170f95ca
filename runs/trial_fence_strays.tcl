# Trial: the new cells that the repair stage left outside every group on the edges of the core fences, by cell, by the
# owners of their drivers and by the owners of their loads
# make run-script SCRIPT=runs/trial_fence_strays.tcl BUILD=<any folder> with STRAYS_BEFORE and STRAYS_AFTER set to
# a 3_3_stitch.odb and the 3_4_repair.odb built from it
source flow/common.tcl
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(STRAYS_BEFORE)
set before [dict create]
foreach inst [[[$old_db getChip] getBlock] getInsts] { dict set before [$inst getName] 1 }
read_db $::env(STRAYS_AFTER)
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE" && [string match core_* [$region getName]]} {
    lappend fences [lindex [$region getBoundaries] 0]
  }
}
set kinds [dict create]
set count 0
set margin [dbu 4]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set near 0
  foreach f $fences {
    if {[$box xMax] >= [$f xMin] - $margin && [$box xMin] <= [$f xMax] + $margin && [$box yMax] >= [$f yMin] - $margin && [$box yMin] <= [$f yMax] + $margin} { set near 1 }
  }
  if {!$near} continue
  incr count
  set key "[[$inst getMaster] getName] src=[source_owners $inst] load=[load_owners $inst]"
  dict incr kinds $key
}
puts "new ungrouped cells at core fences: $count"
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { puts [format "%6d %s" $v $k] }
