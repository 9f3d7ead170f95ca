# Trial harness (run18r's record, the mended antenna round): as trial_round_dry.tcl, but the round's detailed route runs,
# for example make run-script SCRIPT=runs/trial_round_one.tcl BUILD=... DRT_END_ITERATION=0 DRT_ANTENNA_ROUNDS=1
# Trial of flow/route.tcl's mended antenna round on run18q's routed database: the main passes are skipped, and
# the round's detailed route runs as DRT_END_ITERATION says, to see it pass its connectivity check
rename detailed_route _detailed_route
set ::drt_calls 0
proc detailed_route {args} {
  incr ::drt_calls
  if {$::drt_calls == 1} {
    puts "ROUND TRIAL: main passes skipped"
    set f [open $::build/reports/5_2_route_drc.rpt w]
    close $f
    return
  }
  puts "ROUND TRIAL: the round's detailed route starts"
  _detailed_route {*}$args
  puts "ROUND TRIAL: the round's detailed route ended"
}
source flow/route.tcl
