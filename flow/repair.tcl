# Timing repair

source flow/common.tcl
load_design $build/3_3_stitch.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 3
report_tns -digits 3

# Slew, capacitance and fanout
repair_design -max_utilization 70

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_utilization 70 -verbose

# Put each new cell into the fence that it was placed in, so that legalization keeps it there
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {fence group} $fences {
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "New cells joined to fences: $joined"
global_connect

puts "After repair"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_4_repair
