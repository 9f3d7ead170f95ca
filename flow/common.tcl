# Stage set-up

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set sram_name RM_IHPSG13_1P_256x48_c2_bm_bist

# Read both corners, a database and the constraints
proc load_design {db} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  puts "Reading $db"
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Write the stage's database
proc save_stage {name} {
  set path $::build/$name.odb
  puts "Writing $path"
  write_db $path
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
