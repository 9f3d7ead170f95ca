# Trial: fence entry buffers ahead of the repair stage's drive repair, counting the cells pushed out of the fences and
# the crowded bins before legalization
# make run-script SCRIPT=runs/trial_fence_entries.tcl BUILD=<folder whose flow/ holds 3_3_stitch.odb>

source flow/common.tcl
load_design $build/3_3_stitch.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/sram_outputs.tcl
if {$::env(TRIAL_ENTRIES)} {
  # Give every net that enters two or more core fences one buffer in each fence
  # The repairs buffer such a net with a tree whose buffers may serve loads in two fences. A buffer of that kind may
  # not stay inside a fence, so clear_fences pushed 1,876 of them onto the fence edges in run20's repair stage, up to
  # 332% of a 20 um bin in front of the DMEM gap, and the legalizer then moved them by up to 300 um. With an entry
  # buffer of its own, the part of the net inside each fence serves that core alone, and its repair buffers join the
  # fence. The entry buffer sits inside the fence at the point of its edge nearest the driver.
  set entry_cell sg13g2_buf_4
  set entry_fences {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE" || ![string match core_* [$region getName]]} continue
    lappend entry_fences [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0]
  }
  set entry_nets 0
  set entry_buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue

    # Find the driver and the loads in each fence
    set driver NULL
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads [$inst getGroup] $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set driver_group [[$driver getInst] getGroup]
    set entered {}
    foreach {group box} $entry_fences {
      if {$group ne $driver_group && [dict exists $loads $group]} {
        lappend entered $group $box
      }
    }
    if {[llength $entered] < 4} continue
    incr entry_nets

    # Buffer each fence's loads at the fence edge nearest the driver
    lassign [$driver getAvgXY] - driver_x driver_y
    set height [[[ord::get_db] findMaster $entry_cell] getHeight]
    foreach {group box} $entered {
      set x [expr {min(max($driver_x, [$box xMin] + [dbu 2]), [$box xMax] - [dbu 4])}]
      set y [expr {min(max($driver_y, [$box yMin]), [$box yMax] - $height)}]
      set pins [lmap iterm [dict get $loads $group] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set name fence_entry_[incr entry_buffers]
      insert_buffer -buffer_cell $entry_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name $name -net_name ${name}_net

      # Join the buffer, which now drives the first load, to the fence
      foreach iterm [[[lindex [dict get $loads $group] 0] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
          $group addInst [$iterm getInst]
        }
      }
    }
  }
  puts "Nets into two or more core fences: $entry_nets, entry buffers: $entry_buffers"
}
set before [cell_names]
estimate_parasitics -placement
repair_design -max_utilization 70
fence_new_cells $before
clear_fences

# Cell area in 20 um bins
set bin [dbu 20]
array set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + double([$box getDX]) * [$box getDY]}]
}
set over 0
set worst 0
foreach key [array names used] {
  set density [expr {$used($key) / (double($bin) * $bin)}]
  incr over [expr {$density > 1.0}]
  set worst [expr {max($worst, $density)}]
}
puts [format "TRIAL entries %s: bins of 20 um over 100%%: %d, worst %.0f%%" $::env(TRIAL_ENTRIES) $over [expr {100 * $worst}]]
