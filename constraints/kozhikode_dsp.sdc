# Kozhikode-DSP constraints

# Sign-off names the mode. The flow leaves it unset, so both test pins stay free and shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func capture shift}} {
  error "unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 0.5 [get_clocks clk]
} else {
  create_clock -name clk -period 7.407 [get_ports clk]
  set_clock_uncertainty -setup 0.22 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
if {$mode eq "shift"} {
  create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
} else {
  create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
}
set_clock_uncertainty -setup 0.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test straps
switch $mode {
  func {
    # Functional mode holds both test pins low: resets come from the synchronizers and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Capture holds scan_mode high to bypass the reset synchronizers and scan_en low so that the flops load functional data.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift holds scan_mode high and leaves scan_en free, since scan_en changes inside every pattern, between the
    # shift and the capture. Its paths into the scan flops' enables, the clock gates' test enables and the SRAM
    # enables are timed against its 3.7 ns budget at the 40 ns shift period on both clocks, and the shift paths and
    # the functional paths are timed at that period beside them.
    set_case_analysis 1 [get_ports scan_mode]
  }
}

# Resets in test
if {$mode in {flow capture shift}} {
  # The tester holds both reset pins high through capture and shift and changes them only between patterns, so the
  # synchronizer bypass carries no transition at speed. The flow holds them as well, so that timing repair sees the
  # functional reset tree, which starts at the synchronizers, and not a 3.7 ns budget from the pin to 8,000 flops.
  set_case_analysis 1 [get_ports {rst_n fab_rst_n}]
}

# Electrical limits
# The library allows 2.5 ns of slew, at which long wires out of the cores cost several nanoseconds. Hold
# every net to 0.8 ns so that repair buffers them.
set_max_fanout 8 [current_design]
set_max_transition 0.8 [current_design]

# Clock pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk fab_clk}]

# West stream
# The abutting decimator drives with sg13g2_buf_2 into 5 fF. Shift mode holds every port to the test edge's buf_4
# and 15 fF instead.
set west_inputs [get_ports {west_valid west_data[*]}]
set west_outputs [get_ports west_ready]
if {$mode eq "shift"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_inputs
  set_load 0.015 $west_outputs
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $west_inputs
  set_load 0.005 $west_outputs
}

# East stream
set east_inputs [get_ports east_ready]
set east_outputs [get_ports {east_valid east_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $east_inputs
set_load 0.030 $east_outputs

# AHB-Lite host
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_load 0.020 $ahb_outputs

# Reset, scan and interrupt
set core_south_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_south_inputs [get_ports {scan_in[7]}]
set reset_inputs [get_ports {rst_n fab_rst_n}]
set test_inputs [get_ports {scan_mode scan_en}]
set core_south_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_south_outputs [get_ports {scan_out[7] irq_err irq_evt}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_south_inputs $fabric_south_inputs $reset_inputs $test_inputs]
set_load 0.015 [concat $core_south_outputs $fabric_south_outputs]

# Port budgets count from the mean clock arrival at the registers, so they are set after every load.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival fab_clk]

# West stream budget
set west_budget [expr {$mode eq "shift" ? 3.7 : 3.0}]
set_input_delay {*}$core_edge -max $west_budget $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max $west_budget $west_outputs
set_output_delay {*}$core_edge -min 0.0 $west_outputs

# East stream budget
set east_budget [expr {$mode eq "shift" ? 3.7 : 3.3}]
set_input_delay {*}$core_edge -max $east_budget $east_inputs
set_input_delay {*}$core_edge -min 0.0 $east_inputs
set_output_delay {*}$core_edge -max $east_budget $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

# AHB-Lite budget
set ahb_budget [expr {$mode eq "shift" ? 3.7 : 10.0}]
set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# South edge budget
set_input_delay {*}$core_edge -max 3.7 $core_south_inputs
set_input_delay {*}$core_edge -min 0.0 $core_south_inputs
set_input_delay {*}$fabric_edge -max 3.7 $fabric_south_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_south_inputs
set_output_delay {*}$core_edge -max 3.7 $core_south_outputs
set_output_delay {*}$core_edge -min 0.0 $core_south_outputs
set_output_delay {*}$fabric_edge -max 3.7 $fabric_south_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_south_outputs

# Reset budget
# The resets count from the clock edge at the pin rather than from the tree's mean arrival. Their bound below ignores
# clock latency, so a reference pin would add the tree's latency to the launch alone (2.5 ns after the tree).
set_input_delay -clock clk -max 3.7 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock fab_clk -max 3.7 [get_ports fab_rst_n]
set_input_delay -clock fab_clk -min 0.0 [get_ports fab_rst_n]

# Test pin budget
# The flow counts scan_en from clk alone, since at the functional periods the two clocks keep no phase.
set_input_delay {*}$core_edge -max 3.7 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set fabric_test_inputs [expr {$mode eq "flow" ? [get_ports scan_mode] : $test_inputs}]
set_input_delay {*}$fabric_edge -max 3.7 -add_delay $fabric_test_inputs
set_input_delay {*}$fabric_edge -min 0.0 -add_delay $fabric_test_inputs

# Clock crossing
# The host port crosses by a four-phase handshake on levels through two-flop synchronizers, and the held address and
# data stay still until acknowledged. Bound every path from a register of one clock to the other clock to one core
# period, with no hold check. The bound starts at registers, so that scan_en's paths into the other clock's registers
# in shift mode are timed at the 40 ns period of both clocks, which the tester pulses in phase.
set_max_delay 7.407 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks fab_clk]
set_max_delay 7.407 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# Test pins in the flow
if {$mode eq "flow"} {
  # The flow leaves scan_mode and scan_en free, so that shift paths are timed and get hold repair. scan_mode stays
  # high through a whole test and every signed-off mode holds it by case analysis, so no path from it is timed here.
  set_false_path -from [get_ports scan_mode]

  # scan_en's paths into the fab_clk registers are timed in shift mode alone, where both clocks run in phase.
  set_false_path -from [get_ports scan_en] -to [get_clocks fab_clk]
}

# Asynchronous resets
# rst_n is sampled on clk by a two-flop synchronizer in both directions, and fab_rst_n is asserted at any time and
# released through one. In the functional mode each is bounded to one core period from its pin and has no removal
# check.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
