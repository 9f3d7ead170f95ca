# Reset paths into the SRAM banks

# A reset pin must not reach a bank's enable, write enable, address or data through the clear arc of a flop, because
# the bank inputs would then move at any point of a cycle. Normal timing stops at clear and preset arcs, so they are
# enabled here. The functional mode is timed unless SIGNOFF_MODE names another.
set ::SIGNOFF_MODE func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
}
set sta_preset_clear_arcs_enabled 1
source flow/common.tcl
load_design $::env(SYNTH_ODB)
set mode $::SIGNOFF_MODE

# Collect the bank inputs
set bank_inputs {}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_name"] {
  foreach name {A_MEN A_WEN A_REN A_ADDR[*] A_DIN[*]} {
    lappend bank_inputs {*}[get_pins [get_full_name $macro]/$name]
  }
}
puts "mode $mode: [llength $bank_inputs] bank inputs"
if {[llength $bank_inputs] != 8 * 59} {
  puts "FAIL: expected 472 bank inputs"
  exit 1
}

# Show that clear arcs are traced at all, from the flops that drive the reset nets
set clear_pins [get_pins -hierarchical */RESET_B]
set traced [find_timing_paths -through $clear_pins -to $bank_inputs -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1 -unconstrained]
puts "paths through a clear arc into a bank input: [llength $traced]"
if {[llength $traced] == 0} {
  puts "FAIL: no path through a clear arc was found, so the check below proves nothing"
  exit 1
}

# List every reset pin path into a bank input
set paths [find_timing_paths -from [get_ports {rst_n fab_rst_n}] -to $bank_inputs -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1 -unconstrained]
foreach path [lrange $paths 0 19] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "  %-10s -> %s" $start $end]
}
puts "paths from a reset pin into a bank input: [llength $paths]"
if {[llength $paths] > 0} {
  puts "FAIL: a reset pin reaches SRAM inputs through clear arcs in mode $mode"
  exit 1
}
puts "PASS: no reset pin reaches an SRAM input in mode $mode"
