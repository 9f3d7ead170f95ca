# Hand-off views

set design $::env(DESIGN_NAME)
set views $::env(VIEWS)
file mkdir $views

# Read the slow corner and the routed database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
puts "Reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the abstract and the netlists
# Every layer that the block uses is blocked whole, so the top routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v
puts "Wrote the abstract and the netlists"

# Extract the routed wires
# The kit's rules hold a single RC model, so one SPEF serves every corner.
set spef $views/$design.spef
file delete $spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
} elseif {$::env(VIEWS_PARASITICS) eq "placement"} {
  puts "Estimating parasitics from placement, for a test on an unrouted database only"
  estimate_parasitics -placement -spef_file $spef
} else {
  error "VIEWS_PARASITICS must be extract or placement, not '$::env(VIEWS_PARASITICS)'"
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef, so the database has no routed wires"
}
puts "Wrote $spef"
read_spef $spef

# Write the functional constraints with the tree propagated
# The reference pins of the port budgets are resolved here to the register clock pins that the tree gave, so the
# written SDC needs neither the sign-off helper that the project's SDC sources nor a mode variable.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -map_hpins -no_timestamp $views/$design.sdc
puts "Wrote $views/$design.sdc"
