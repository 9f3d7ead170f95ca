# Placed timing report

set ::env(FLOW_BUILD) [file dirname $::env(TIMING_DB)]
source flow/common.tcl
load_design $::env(TIMING_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Worst and total negative slack of each clock, setup at the slow corner and hold at the fast one
proc clock_slack {clock delay corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

puts [format "%-8s %-6s %-5s %9s %11s %9s %9s" clock check corner wns_ns tns_ns failing endpoints]
foreach clock {clk fab_clk} {
  foreach {delay check corner} {max setup slow min hold fast} {
    lassign [clock_slack $clock $delay $corner] worst total failing endpoints
    puts [format "%-8s %-6s %-5s %9.3f %11.3f %9d %9d" $clock $check $corner $worst $total $failing $endpoints]
  }
}

# Group the failing setup paths by the registers they start and end on, bits and core letters aside
proc structure {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_(/[A-Z_]+)?$} $name {} name
  regsub {^u_core_[abc]/} $name {u_core_*/} name
  return $name
}

puts "\nFailing setup paths at the slow corner by structure"
set groups {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [structure [get_full_name [get_property $path startpoint]]]
  set end [structure [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  set key [list $start $end]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
  } else {
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$value {*}$key]
}
puts [format "%9s %9s  %s" worst_ns endpoints "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row slack count start end
  puts [format "%9.3f %9d  %s -> %s" $slack $count $start $end]
}

# Worst endpoints
puts "\nWorst setup paths at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end
puts "\nWorst paths in full"
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

# Rows of the plan's timing budget, each as its worst path
proc budget_row {title args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "%-90s %s" $title "no path"]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-90s %7.3f  %s -> %s" $title [get_property $path slack] $start $end]
}

puts "\nTiming budget rows (worst slack in ns at the slow corner)"
set registers [all_registers]
set fetch_registers [get_cells -hierarchical {u_core_*/u_fetch.receive_word_q* u_core_*/u_fetch.g_entry*}]
set load_registers [get_cells -hierarchical u_core_*/load_word_q*]
set row_data [get_pins -hierarchical u_core_*/u_regfile.g_row*.value_q*/D]
set row_gates [get_pins -hierarchical u_core_*/u_regfile.g_row*.u_gate.u_cell/GATE]
set stage_gates [get_pins -hierarchical u_core_*/u_ex_*_gate.u_cell/GATE]
set request_registers [get_cells -hierarchical u_core_*/dreq_*]
set grant_registers [get_cells -hierarchical {u_west/granted_q* u_east/granted_q* u_dmem/host_take_q*}]
budget_row "EX/MEM result, peer wire, vote, forward multiplexer, ALU, EX/MEM" \
  -from [get_cells -hierarchical u_core_*/fwd_exmem*] -to [get_cells -hierarchical u_core_*/fwd_exmem*]
budget_row "Forward, Booth selection and three carry-save levels (EX half)" \
  -from $registers -to [get_cells -hierarchical u_core_*/*u_lane*.product_*_q*]
budget_row "Three carry-save rows, last 3:2 level, 40-bit accumulate (MEM half)" \
  -from [get_cells -hierarchical u_core_*/*u_lane*.product_*_q*] -to [get_cells -hierarchical u_core_*/*accumulator*]
budget_row "PC, next PC, fetch voter, bank select, IMEM A_MEN" -from $registers -to [get_pins -hierarchical u_imem/u_bank*/u_sram/A_MEN]
budget_row "IMEM clock to read data, capture flop" -from [get_pins -hierarchical u_imem/u_bank*/u_sram/A_CLK]
budget_row "Capture, bank select, fan-out to the far core, receive register" \
  -from [get_cells -hierarchical u_imem/*] -to [get_cells -hierarchical u_core_*/u_fetch.receive_word_q*]
budget_row "Receive register or buffer head, decode, register read, ID bypass" \
  -from $fetch_registers -to [get_cells -hierarchical {u_core_*/ex_op_* u_core_*/ex_immediate_q*}]
budget_row "Receive register or buffer head, syndrome, hold of the buffer entries" \
  -from $fetch_registers -to [get_cells -hierarchical {u_core_*/u_fetch.g_entry* u_core_*/u_fetch.count_q*}]
budget_row "Receive register or buffer head, hazard compare, stall to the ID/EX clock gates" \
  -from $fetch_registers -to $stage_gates
budget_row "Forward, low address add and range compare, request register in EX/MEM" \
  -from $registers -to [get_pins -hierarchical u_core_*/dreq_*/D]
budget_row "Request register, request voter, arbitration, DMEM A_MEN and A_WEN" \
  -from $request_registers -to [get_pins -hierarchical {u_dmem/u_bank*/u_sram/A_MEN u_dmem/u_bank*/u_sram/A_WEN}]
budget_row "Request register, request voter, arbitration, host, west and east grant registers" \
  -from $request_registers -to $grant_registers
budget_row "Store data, request voter, DMEM A_DIN" \
  -from $request_registers -to [get_pins -hierarchical u_dmem/u_bank*/u_sram/A_DIN*]
budget_row "DMEM clock to read data, capture flop" -from [get_pins -hierarchical u_dmem/u_bank*/u_sram/A_CLK]
budget_row "Load capture, bank select, wire to the far core, receive register (W1)" \
  -from [get_cells -hierarchical u_dmem/*] -to $load_registers
budget_row "Receive register, alignment, peer wire, WB vote, register write" -from $load_registers -to $row_data
budget_row "Receive register, syndrome, cancel of the register-file row enables" -from $load_registers -to $row_gates
budget_row "Receive register, correction into the pending register" \
  -from $load_registers -to [get_cells -hierarchical u_core_*/fix_data_q*]
budget_row "Resync controller, wire to the far core, item read, item register in the core" \
  -from [get_cells -hierarchical u_resync/*] -to [get_cells -hierarchical u_core_*/state_rdata*]
budget_row "Item register in the core, wire to the controller, item register beside the controller" \
  -from [get_cells -hierarchical u_core_*/state_rdata*] -to [get_cells -hierarchical u_resync/read_*_q*]
budget_row "Controller state, vote, write command, wire to the far core, command register in the core" \
  -from [get_cells -hierarchical u_resync/*] -to [get_cells -hierarchical u_core_*/state_write*_q*]
budget_row "Command register and voted item, register-file write port and row enable" \
  -from [get_cells -hierarchical u_core_*/state_write*_q*] -to [concat $row_data $row_gates]
budget_row "Read-modify-write capture, correction, merge, encode, merged-word register" \
  -from [get_cells -hierarchical u_dmem/*] -to [get_cells -hierarchical u_dmem/u_rmw.wb_word*]
budget_row "Merged-word register, wire to the bank, input multiplexer, data-in" \
  -from [get_cells -hierarchical u_dmem/u_rmw.wb_word*] -to [get_pins -hierarchical u_dmem/u_bank*/u_sram/A_DIN*]
