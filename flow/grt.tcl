# Global route

source flow/route_common.tcl
load_design $build/4_1_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
propagate_clocks
estimate_parasitics -placement

# No antenna cells are placed ahead of the route. The SRAM's LEF gives each input its gate area
# (ANTENNAGATEAREA) and each output its diffusion area (ANTENNADIFFAREA), so the router's antenna check and
# repair_antennas in the detailed route stage see the nets across a bank's edge. In run8, 2,056 antenna cells placed
# beside the banks' pins and loads moved 20,178 cells up to 326 um in legalization.

# Keep signal wires off each bank's pin band
# Between a bank's pin edge and its nearest Metal5 supply strap lies a band of Metal5 over the bank that no via can
# leave, since the bank blocks Metal4 below it. Run26's global routes ran nets along the edge in that band, and its
# detailed route jogged them down across the edge among the pins' access vias: the last 112 of its violations lay at
# IMEM bank 3's and DMEM bank 3's pin edges, and from the ninth iteration on one thread worked on them for over 20
# minutes an iteration. A Metal5 obstruction over each band takes it from both routers.
proc block_pin_bands {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    # The pins face down in orientation R0 and up in MX
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "[$inst getName]: orientation $orient has no pin band rule"
    }
    set low $y1
    set high $y0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
          if {[$wire xMax] - [$wire xMin] < ($x1 - $x0) / 2 || [$wire xMax] <= $x0 || [$wire xMin] >= $x1} continue
          if {[$wire yMin] < $y0 || [$wire yMax] > $y1} continue
          set low [expr {min($low, [$wire yMin])}]
          set high [expr {max($high, [$wire yMax])}]
        }
      }
    }
    if {$low >= $high} {
      error "[$inst getName]: no Metal5 strap found over the bank"
    }
    if {$orient eq "R0"} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $low
      puts [format "Pin band of %s blocked on Metal5: y %.2f to %.2f" [$inst getName] [microns $y0] [microns $low]]
    } else {
      odb::dbObstruction_create $block $layer $x0 $high $x1 $y1
      puts [format "Pin band of %s blocked on Metal5: y %.2f to %.2f" [$inst getName] [microns $high] [microns $y1]]
    }
    incr count
  }
  if {$count == 0} {
    error "no bank found for the pin bands"
  }
}
block_pin_bands

# Route globally
set_global_routing_layers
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
