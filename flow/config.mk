# Kozhikode-DSP flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = kozhikode_dsp
export DESIGN_NICKNAME = kozhikode_dsp
export PLATFORM = ihp-sg13g2

# Sources
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))'; \
  else ls rtl/*.sv; fi)
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))
export SYNTH_HDL_FRONTEND = slang
MAC_LANES ?= 1
export VERILOG_TOP_PARAMS = MAC_LANES $(MAC_LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kozhikode_dsp.sdc

# SRAM views
SRAM_NAME = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Map against the slow corner, where the clock is specified, rather than the platform's typical default.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# Keep each dsp_core instance a module of its own, so that flat optimisation cannot merge equal registers of the
# lockstep copies. synth_keep.tcl marks the kept modules, and the huge minimum size flattens everything else.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# Skip Yosys's generic ABC pass, whose fraiging stalls on the multipliers. The area script maps for delay
# against the period, and gives faster logic on this kit than the speed script.
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407

# Floorplan
export REMOVE_ABC_BUFFERS = 1
# The outline was sized at 52% starting utilization and 1.6:1 from the netlist of commit b63acac, and stays fixed.
export CORE_UTILIZATION = 52
export DIE_WIDTH = 2322.24
export DIE_HEIGHT = 1451.52
export CORE_MARGIN = 20
export SRAM_CHANNEL = 60
# The gap between the inner banks is the only way north for the outer banks' signals, since no signal crosses a bank
# north-south. At 80 um, run7d's trial global route took about 30 nets a column straight across the inner banks.
export SRAM_GAP = 160
export SRAM_HALO = 10
# Cells are thinned out in front of the inner banks' pins, this deep, along both banks and the gap and this far beyond
# their outer ends (flow/place.tcl)
export SRAM_MOUTH_WIDTH = 120
export SRAM_MOUTH_DEPTH = 36
export SRAM_MOUTH_DENSITY = 40
# The global router's grid: 15 Metal2 pitches from the die's origin. Each bank's pin edge lies this far inside a grid
# cell, so that the cell with the pins is mostly outside the bank.
export GRT_GCELL = 7.2
export SRAM_PIN_COVER = 0.8
# The cores must stay 20 um apart; 28 leaves room for legalization at the fence edges.
export CORE_REGION_SPACING = 28
# Strips between the core fences and the banks hold the memories' voters, arbiters and the resync controller.
# Legalization after run8's clock tree moved strip cells up to 270 um along full strips, so both grew. The north
# strip holds the resync controller, IMEM's logic and the fetch voters, whose buses to the three cores gave 37% of
# run9's global-route overflow after the tree.
export CORE_STRIP_SOUTH = 88
export CORE_STRIP_NORTH = 100
# Share of a stream engine's region that its cells fill, not counting the blocked area that the global placer
# subtracts from every region
export STREAM_REGION_DENSITY = 0.6
export PIN_HOR_LAYER = Metal3
export PIN_VER_LAYER = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS = 8

# Power grid
export RAIL_WIDTH = 0.44
export TM1_STRAP_WIDTH = 2.2
export TM1_STRAP_PITCH = 75.6
export SRAM_M5_STRAP_WIDTH = 2.0
export SRAM_M5_STRAP_PITCH = 20.0

# Placement
# The fenced cores fill 57% of their fences at global placement and 71% after the tree stage (run13), and with a target
# of 0.70 the placer left 40x25 um bins inside the fences that the repairs took to 100 to 126%.
export PLACE_DENSITY = 0.65
export PLACE_MAX_PHI_COEF = 1.0
# Share of the strips beside the memory blocks that global placement leaves to the repair stages
export STRIP_RESERVE = 0.4
# Side of the square whose tied pins share a tie cell
export TIE_SHARE_GRID = 40
# SRAM pins that one tie cell may share (flow/place.tcl)
export TIE_MACRO_FANOUT = 4
export SPARE_AREA_PCT = 2.5
export SPARE_REACH = 75

# Repair
export SETUP_SLACK_MARGIN = 0.05
export REPAIR_ITERATIONS = 3000
export LEGAL_REPAIR_ITERATIONS = 1500
export MAX_FANOUT = 8
# Run18's worst path after the tree had two sg13g2_buf_1 fan-out buffers of eight loads each (0.49 and 0.53 ns), so
# the smallest buffer is kept out of every repair.
export REPAIR_DONT_USE = sg13g2_buf_1

# Clock tree
# Liberty's fanout limit of 8 binds the clock tree too. Each buffer is sized to its load, at about 12 fF per unit of
# drive, where a stage takes about as long as a clock gate that drives one buffer. The wire estimate is the platform's
# clock wire capacitance in pF/um.
export CLOCK_FANOUT = 8
export CLOCK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_STAGE_LOAD = 0.012
export CLOCK_WIRE_CAPACITANCE = 1.44812e-4
# Subtrees whose mean register arrival is within this many ns of the mean of their level keep their buffer
export CLOCK_BALANCE_TOLERANCE = 0.025
export CLOCK_BALANCE_LAYER = Metal4
export CTS_REPAIR_ITERATIONS = 1500
# 0.03 ns left nothing at sign-off on this kit.
export HOLD_SLACK_MARGIN = 0.05
# Largest spread of register clock arrivals that the clock report accepts at any corner
export CLOCK_SKEW_LIMIT = 0.30

# Global route
# Metal2 and Metal3 keep most of their tracks for pin access, which more than halved detailed routing on this kit.
export ANTENNA_CELL = sg13g2_antennanp
# With 0.65, 0.5 and 0.15, run9's trial route of its placement stopped on GRT-0229 at the third extra iteration. On
# run13's tree database, 12 extra iterations left 888 overflows with these, 221 with 0.5, 0.3 and 0.05, and 23 with
# 0.4, 0.25 and 0.0. Run14 routed globally without overflow with 0.4, 0.25 and 0.0, but the first pass of its detailed
# route took 84 min at 8 threads and ended with 142,573 violations. With the strips reserved during placement, a trial
# on run17's tree database ended without overflow after 16 extra iterations with these. Metal2 at 0.65 took run22's
# Metal2 demand from 186,913 to 142,282 with no overflow and 1% more wire, and setup on the global routes from -1.556
# to -1.441 ns; 0.65, 0.5 and 0.15 read -2.718 ns with 5% more wire.
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.4
export GRT_ADJUST_UPPER = 0.1
export GRT_CONGESTION_ITERATIONS = 100
# Repair on the global routes
export GRT_REPAIR_ITERATIONS = 1000
# Margin of the drive repairs on the global routes below the slew and capacitance limits (percent)
export GRT_SLEW_MARGIN = 20

# Detailed route
# Detailed routing starts only from a global route without overflow and with setup at least this close to met. The
# first routed pass starts from what the tree stage leaves, so that the extracted slack and the routing, antenna, DRC
# and LVS results are known before timing closure goes on: run14's global routes read -2.296 ns and run17's -2.581 ns
# (-1.472 and -1.834 ns after their tree stages; setup reads 0.6 to 0.8 ns worse on global routes than on placement
# estimates). Closure raises this bound to 0.
export ROUTE_START_SLACK = -3.0
export ANTENNA_RATIO_MARGIN = 30
export DRT_END_ITERATION = 30
export DRT_ANTENNA_ROUNDS = 2

# ECO on the routed database
# Run21b's sign-off read 2,433 pins over their slew limit at the slow corner, where the repair on its global routes
# had left 8, so the drive repair on the extracted routes keeps this margin (percent). Sign-off's slow corner
# takes the extraction's capacitance times 1.12, and run22's sign-off read 1,630 pins over where the flow's extraction
# gave 792.
export ECO_SLEW_MARGIN = 20
export ECO_SETUP_ITERATIONS = 300
# Repairs that the ECO runs, in this order: ports, drive, setup, hold
export ECO_REPAIRS ?= ports drive setup hold
# A resized cell that legalization takes further than this (um) goes back to its old size (flow/eco.tcl)
export ECO_REVERT_DISTANCE = 10
# Run21b's two antenna rounds in the route stage left 25 nets of 114. In run22's ECO, repair_antennas stopped with a
# segmentation fault in its first round (in dbInst::getBBox, placing a diode), so the ECO runs none.
export ECO_ANTENNA_ROUNDS = 0

# Finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Respin
# A patch gate may take a spare up to twice the spares' reach from where its connections would put it
export RESPIN_SPARE_REACH = 150
