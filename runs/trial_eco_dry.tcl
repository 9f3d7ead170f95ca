# Trial harness (run18r's record, section The hold ECO stage, tried without its detailed route): runs flow/eco.tcl
# and stops where its detailed route would start. make run-script SCRIPT=runs/trial_eco_dry.tcl BUILD=<folder whose flow/
# holds a routed 5_2_route.odb>
# Dry run of flow/eco.tcl: stops where the detailed route would start
rename detailed_route _detailed_route
proc detailed_route {args} {
  global block
  puts "ECO DRY RUN: stopping before detailed_route"
  report_design_area
  exit 0
}
source flow/eco.tcl
