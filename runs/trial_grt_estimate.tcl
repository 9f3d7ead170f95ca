# Trial (grtrep's record, section Global route estimate against extraction): setup slack of every clk endpoint at
# the slow corner, on global-route estimates or on an extraction, written as a table, with the drive violations and the
# fan-out buffers of the smallest drive.
# make run-script SCRIPT=runs/trial_grt_estimate.tcl BUILD=<scratch folder> ESTIMATE_DB=<db> ESTIMATE_OUT=<file.tsv>
# [ESTIMATE_SPEF=<spef>]
set ::env(FLOW_BUILD) [file dirname $::env(ESTIMATE_DB)]
source flow/route_common.tcl
load_design $::env(ESTIMATE_DB)
set_global_routing_layers
propagate_clocks
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Count drive violations
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"
# The timer's own fan-out count crashes in this build (CheckFanouts::check), so the loads are counted on the database
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      incr loads
    }
  }
  incr over [expr {$loads > $::env(MAX_FANOUT)}]
}
puts "Nets over the fanout limit: $over"
report_check_types -max_slew -violators -max_count 30 -digits 3
report_clock_slack "Slack"

# Write each endpoint's worst path
set out [open $::env(ESTIMATE_OUT) w]
foreach path [find_timing_paths -path_group clk -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack] {
  puts $out [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [format %.4f [get_property $path slack]]] \t]
}
close $out
puts "Wrote $::env(ESTIMATE_OUT)"

# Count single-drive buffers by their loads
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  dict incr counts $loads
}
puts "sg13g2_buf_1 by loads: [lsort -integer -stride 2 $counts]"

# Show the worst path
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3
