# Global route

source flow/route_common.tcl
load_design $build/4_1_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
propagate_clocks

# Place an antenna cell on a net at a point, as a new cell for the legalizer
set antenna_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set antenna_count 0
proc add_antenna {net x y} {
  global block antenna_master antenna_count
  set inst [odb::dbInst_create $block $antenna_master antenna_sram_[incr antenna_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Put antenna cells beside every SRAM input and every gate that an SRAM drives
# The SRAM's abstract has no antenna values, so nets across its edge can break the antenna rule in the GDS while
# check_antennas passes.
set before [cell_names]
set row_height [$antenna_master getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isInputSignal]} {
      # Stand below a pin on the bottom edge and above one on the top edge
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - [dbu $::env(SRAM_HALO)] - $row_height}]
      } else {
        set y [expr {[$box yMax] + [dbu $::env(SRAM_HALO)]}]
      }
      add_antenna $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set load_box [[$load getInst] getBBox]
        add_antenna $net [$load_box xMin] [$load_box yMin]
      }
    }
  }
}
puts "Antenna cells at the SRAMs: $antenna_count"

# Legalize the antenna cells
fence_new_cells $before
clear_fences
global_connect
detailed_placement
check_placement

# Route globally
# Metal2 and Metal3 keep most of their tracks free for pin access, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set congestion_report $build/reports/congestion_5_1_grt.rpt
file delete $congestion_report
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose -congestion_report_file $congestion_report

# Report congestion
# The router writes the report only for gcells that still overflow.
set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
puts "Global route overflow: [expr {$overflow ? {yes, see the congestion report} : {none}}]"

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_arrivals {clk fab_clk}
report_clock_slack "After global route"

# Save the layout with the congestion map, rendered without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {"Heat Maps/Routing Congestion" true} $build/5_1_grt_congestion.png

save_stage 5_1_grt
