# SRAM output buffers

# Give every SRAM output one load beside its pin
# An output whose only load is within 20 um of the pin keeps it. Any other output gets a buffer in the
# row just outside the halo in front of the pin, and that buffer drives what the pin drove. Read data fans out to
# all three cores, and run18's extraction had A_DOUT pins driving up to 135.5 fF against the macro's 64 fF.
# The net between the pin and its buffer is kept from the resizer, which would otherwise remove the buffer again
# or hang more loads on the pin.
set sram_buffer sg13g2_buf_4
set sram_buffer_master [[ord::get_db] findMaster $sram_buffer]
set sram_buffer_height [$sram_buffer_master getHeight]
set sram_reach [dbu 20]
set sram_halo [dbu $::env(SRAM_HALO)]
set sram_outputs 0
set sram_buffers 0
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set sram_box [$sram getBBox]
  foreach pin [$sram getITerms] {
    if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} continue
    lassign [$pin getAvgXY] - pin_x pin_y

    # Keep a single load that sits close enough
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    incr sram_outputs
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
      lassign [[lindex $loads 0] getAvgXY] - load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $sram_reach} continue
    }

    # Place the buffer in the first row outside the halo, on the side of the bank's pin edge
    if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
      set buffer_y [expr {[$sram_box yMin] - $sram_halo - $sram_buffer_height}]
    } else {
      set buffer_y [expr {[$sram_box yMax] + $sram_halo}]
    }
    set name [$net getName]
    insert_buffer -buffer_cell $sram_buffer -net [get_nets $name] \
      -location [list [microns $pin_x] [microns $buffer_y]] -buffer_name sram_out_[incr sram_buffers] \
      -net_name sram_out_net_$sram_buffers
    [$pin getNet] setDoNotTouch 1

    # Join the buffer to the region in front of the pin
    # The channel between a memory's rows is an exclusive region for the outer banks' own cells, and the legalizer
    # would push a buffer that is not a member out of it, up to 200 um from its pin.
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach region [[ord::get_db_block] getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$buffer_x >= [$box xMin] && $buffer_x < [$box xMax] && $buffer_y >= [$box yMin] && $buffer_y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $buffer
      }
    }
  }
}
puts "SRAM outputs in use: $sram_outputs, buffered at the pin: $sram_buffers"
