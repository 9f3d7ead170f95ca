# Trial harness (run18r's record, the mended antenna round): runs flow/route.tcl on a routed database linked as
# flow/5_1_antennas.odb, skips the main passes and stops where the antenna round's detailed route would start.
# Dry run of flow/route.tcl's antenna round on run18q's routed database: the main passes are skipped, and the
# run stops where the round's detailed route would start
rename detailed_route _detailed_route
set ::drt_calls 0
proc detailed_route {args} {
  incr ::drt_calls
  if {$::drt_calls == 1} {
    puts "ROUND DRY RUN: main passes skipped"
    set ::placed0 [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::placed0 [$inst getName] [$inst getLocation]
    }
    set f [open $::build/reports/5_2_route_drc.rpt w]
    close $f
    return
  }
  puts "ROUND DRY RUN: stopping before the round's detailed_route"
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed0 $name]} continue
    if {[dict get $::placed0 $name] ne [$inst getLocation]} { incr moved }
  }
  puts "ROUND DRY RUN: cells that were there before and moved: $moved"
  exit 0
}
source flow/route.tcl
