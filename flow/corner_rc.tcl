# Wire capacitance for each corner
#
# Sign-off extracts the routed wires once, with the kit's rules, and times its slow corner with 1.12 times the
# extracted capacitance (its maximum RC) and its fast corner with 0.88 times (its minimum); resistance is as
# extracted. The platform's set_layer_rc and set_wire_rc values are nominal. On run22's route the flow's extraction
# read -1.172 ns of setup and sign-off -1.621 ns, with the worst path's net capacitances 11 to 12% higher at
# sign-off. So every estimate here takes the platform's values with the capacitance scaled for each corner, and the
# flow reads its extraction with the same factors.
set ::corner_cap_factor {slow 1.12 fast 0.88}

# The platform's wire and via values, set for each corner with its capacitance factor
proc set_corner_rc {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    foreach {corner factor} $::corner_cap_factor {
      set scaled $words
      if {$at >= 0} {
        lset scaled [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $factor}]
      }
      {*}$scaled -corner $corner
    }
    incr count
  }
  if {$count == 0} {
    error "no set_layer_rc or set_wire_rc found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# A copy of an extraction whose capacitance unit carries a factor, as sign-off writes its corners' SPEF
proc scaled_spef {spef factor copy} {
  set in [open $spef]
  set out [open $copy w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $factor PF"
      set found 1
    } elseif {!$found && [regexp {^\*D_NET} $line]} {
      break
    }
    puts $out $line
    if {$found} {
      fcopy $in $out
      break
    }
  }
  close $in
  close $out
  if {!$found} {
    file delete $copy
    error "$spef has no '*C_UNIT 1 PF' line in its header"
  }
}

# Read an extraction for each corner of the session with that corner's capacitance factor
proc read_corner_spef {spef} {
  foreach {corner factor} $::corner_cap_factor {
    set copy [file rootname $spef]_$corner.spef
    scaled_spef $spef $factor $copy
    puts "Reading $copy for the $corner corner (capacitance x $factor)"
    read_spef -corner $corner $copy
    file delete $copy
  }
}
