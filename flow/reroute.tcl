# Route again the signal nets that the detailed route left in violation
#
# The detailed route can end with a few violations that its iterations do not clear. Run31's main passes ended with
# two, both one net (u_dmem/net9684) against VSS on Metal4 at DMEM bank 3's pin edge: the net crossed the bank on
# Metal5, and since the Metal5 obstruction over the bank's pin band (flow/grt.tcl) leaves no via between the band and
# the nearest strap, the router came down to Metal4 inside the bank, onto the bank's Metal4 supply pin. Run24's short
# was of the same kind at IMEM bank 3, without the obstruction (runs/closure_run24.rst). This stage takes the wires
# of each such net off, gives the global router the Metal5 over the pin bands back, so that the net can cross the
# band on Metal5 and leave it by a via outside the bank, and routes the nets again, globally and in detail, with every
# other wire kept. With no violation in the route's report, the database passes through unchanged.

source flow/route_common.tcl
load_design $build/5_2_route.odb
set block [ord::get_db_block]

# The signal nets named in the route's last report
set route_report $build/reports/5_2_route_drc.rpt
if {![file exists $route_report]} {
  error "the route's report $route_report is missing"
}
set file [open $route_report]
set text [read $file]
close $file
set names {}
set markers [regexp -all {violation type} $text]
foreach {all name} [regexp -all -inline {net:([^ \n]+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the route's report is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$name ni $names} {
    lappend names $name
  }
}
puts "Route's report: $markers violations, signal nets to route again: [llength $names] $names"
if {$markers > 0 && ![llength $names]} {
  error "the route's $markers violations name no signal net, so routing a net again cannot clear them"
}

set reroute_report $build/reports/5_2_reroute_drc.rpt
file delete $reroute_report
if {[llength $names]} {
  if {![grt::have_routes]} {
    error "5_2_route.odb holds no global routes"
  }
  # Give Metal5 over the banks' pin bands back to both routers
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal5} continue
    foreach bank $banks {
      if {[$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax] && [$box yMin] >= [$bank yMin] &&
          [$box yMax] <= [$bank yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  if {$removed != [llength $banks]} {
    error "found $removed Metal5 obstructions over the [llength $banks] banks' pin bands"
  }
  puts "Pin-band obstructions removed: $removed"

  set_global_routing_layers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Take the net's pins off and put them back, so that the incremental global route takes the net up again
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  set congestion_report $build/reports/congestion_5_2_reroute.rpt
  file delete $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "the incremental global route overflows, see $congestion_report"
  }

  # The detailed router takes its layers from here, without the global router's layer above Metal5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set start [clock seconds]
  detailed_route -output_drc $reroute_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  puts [format "Detailed route of the nets again took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  set file [open $reroute_report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
} else {
  set file [open $reroute_report w]
  close $file
  set violations 0
}
check_antennas -report_file $build/reports/5_2_reroute_antennas.rpt
puts "Detailed route violations after the reroute: $violations"

save_stage 5_2_reroute
