# Timing view of one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS)

# Read only this corner's libraries
# With several corners in one session, the fast view took the slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  puts "Reading $lib"
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The extraction with this corner's capacitance factor, as sign-off times it: 1.12 at the slow corner, 0.88 at the
# fast one and 1 at typical (flow/corner_rc.tcl)
source flow/corner_rc.tcl
set factor [switch -glob $corner {slow_* {expr 1.12} fast_* {expr 0.88} typ_* {expr 1} default {error "no capacitance factor for $corner"}}]
set scaled [file join $views logs $design.$corner.spef]
scaled_spef $views/$design.spef $factor $scaled
read_spef $scaled
file delete $scaled

# Drop the driving cells from a copy of the constraints
# write_timing_model counts the clock port's driving cell into every arc, and the top adds its own driver again.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0 || [regexp {set_driving_cell} [join $kept \n]]} {
  error "$::env(SDC_FILE): expected set_driving_cell only as whole lines, found $dropped of them"
}
file mkdir $views/objects
set local_sdc $views/objects/${design}_$corner.sdc
set file [open $local_sdc w]
puts $file [join $kept \n]
close $file
puts "Dropped $dropped set_driving_cell lines into $local_sdc"

# Time the functional mode with the tree propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $local_sdc

# Write the model
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "Wrote $liberty"
