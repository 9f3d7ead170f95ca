# Layout picture, first half: the boxes of cells, banks, fences and pins

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set path [file rootname $::env(IMAGE_DB)].boxes
set boxes [open $path w]

proc box_line {kind box} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Die, fences, cells by unit, banks and pins
puts $boxes [box_line die [$block getDieArea]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $boxes [box_line fence $box]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind bank
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {^(u_core_[abc]|u_imem|u_dmem|u_host|u_west|u_east|u_resync)/} $name -> unit]} {
    set kind $unit
  } else {
    set kind other
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $boxes [box_line pin $box]
    }
  }
}
close $boxes
puts "Wrote $path"
