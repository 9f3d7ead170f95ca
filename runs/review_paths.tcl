# Trial (review_cases.rst, section Paths read alone): review paths on run18q's extracted layout.
# make run-script SCRIPT=runs/review_paths.tcl BUILD=<scratch folder> REVIEW_DB=<final.odb> REVIEW_SPEF=<final.spef>
set ::env(FLOW_BUILD) [file dirname $::env(REVIEW_DB)]
source flow/route_common.tcl
load_design $::env(REVIEW_DB)
propagate_clocks
read_spef $::env(REVIEW_SPEF)

# Report the worst path of one group, and the buffers on it
proc review_path {title from to} {
  puts "\nREVIEW PATH $title: [llength $from] start cells, [llength $to] end cells"
  if {![llength $from] || ![llength $to]} {
    puts "REVIEW PATH $title: nothing to time"
    return
  }
  set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    puts "REVIEW PATH $title: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "REVIEW PATH %s: slack %.3f ns, %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner slow -from $from -to $to -fields {fanout cap slew} -digits 3
}

# Select the cells of each group
set receive [get_cells -regexp {u_core_[abc]/u_fetch\.(receive_word_q|g_entry\[[0-3]\]\.word_q).*}]
set gates [get_cells -regexp {u_core_[abc]/u_ex_(control|operand)_gate\.u_cell}]
set next_pc [get_cells -regexp {u_core_[abc]/u_fetch\.fetch_pc_q.*}]
set load_word [get_cells -regexp {u_core_[abc]/load_word_q.*}]
set rows [get_cells -regexp {u_core_[abc]/u_regfile\.g_row.*}]
set pending [get_cells -regexp {u_core_[abc]/fix_data_q.*}]

review_path "fetch word to the ID/EX clock gates" $receive $gates
review_path "fetch word to the next PC" $receive $next_pc
review_path "load word to the register-file rows" $load_word $rows
review_path "load word to the pending corrected value" $load_word $pending
