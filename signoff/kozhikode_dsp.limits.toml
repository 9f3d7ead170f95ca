# Kozhikode-DSP sign-off limits, from the requirements' targets

kind = "block"
kit = "ihp-sg13g2"

# planned size: about 34,000 cells in the requirements, 67,000 at one MAC lane after the first synthesis;
# the size check allows 1.5 times this figure
cells = 68000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings and asynchronous inputs: at most one core period
[timing]
max_delay_ns = 7.407

# core clock, 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# fabric clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# clock pins
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_8"

# west stream: the front-end decimator abuts
[[timing.port]]
name = "west_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 5

# east stream: the downlink framer sits across a channel
[[timing.port]]
name = "east_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 30

# AHB-Lite on the north edge
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# reset, scan and interrupt on the south edge; every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

# instruction and data memory banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# one MAC per lane per cycle, from the workload's FIGURE lines
[[goal]]
figure = "mac_per_lane_cycle"
value = "bench_mac_per_cycle / bench_mac_lanes"
min = 0.95

# one stream word per cycle each way
[[goal]]
figure = "bench_west_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_east_words_per_cycle"
min = 0.99

# outline at RTL freeze: 1.6:1 at 52% starting utilization, 2,322.24 x 1,451.52 um
[[goal]]
figure = "die_area_um2"
max = 3371000
