# Scan replacement

source flow/common.tcl
load_design $build/2_1_floorplan.odb
set block [ord::get_db_block]

# Swap plain flops for their scan twins. This runs ahead of the power grid, because scan_replace crashes on IHP once
# the grid exists.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Drive every scan enable from scan_en, and count what remains plain
set scan_enable [[$block findBTerm scan_en] getNet]
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
    puts "Plain flop left: [$inst getName] ($master)"
  }
}
puts "Scan flops: $scan, plain flops: $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage 2_2_scan
