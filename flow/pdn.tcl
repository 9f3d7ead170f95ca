# Power grid

source flow/common.tcl
load_design $build/2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_sram -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .*u_sram -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .*u_sram -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the banks' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_M5_STRAP_WIDTH) -pitch $::env(SRAM_M5_STRAP_PITCH) -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin. The grid's own check waits for placement, since unplaced cells reach no rail.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are unconnected"
}

save_stage 2_3_pdn
