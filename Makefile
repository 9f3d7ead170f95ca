# Kozhikode-DSP build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
MAC_LANES ?= 1
FLOW_VARIANT ?= base

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

FLOW := $(BUILD)/flow
SYNTH_RESULTS := $(FLOW)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export FLOW_BUILD := $(FLOW)
export SYNTH_ODB := $(SYNTH_RESULTS)/1_synth.odb
export SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v
export THREADS MAC_LANES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) MAC_LANES=$(MAC_LANES)
OPENROAD = openroad -no_init -exit -threads $(THREADS)
STAGE_DEPS = flow/config.mk flow/common.tcl flow/corner_rc.tcl $(SDC_FILE)
run_stage = mkdir -p $(FLOW)/logs && $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW)/logs/$(1).log

.PHONY: bench-lanes bench-lanes-bad
.PHONY: all synth cells cells-bad reset-paths floorplan scan pdn place spares stitch repair detail placed cts grt grt-repair \
  antennas route reroute eco finish \
  check check-bad early timing skew-paths congestion image clock-report clock-report-bad test ci clean-flow run-script \
  power-sources

all: placed

# Synthesis
# Synthesis settings in flow/config.mk take effect with make -B synth.
$(SYNTH_ODB): $(VERILOG_FILES) flow/synth_keep.tcl
	$(ORFS) clean_synth
	$(ORFS) synth

synth: $(SYNTH_ODB)

cells: $(SYNTH_ODB)
	mkdir -p $(FLOW)/reports
	$(OPENROAD) scripts/count_cells.tcl 2>&1 | tee $(FLOW)/reports/cells_$(FLOW_VARIANT).rpt

# Holds the count to the requirements' 34,000 cells, which no netlist of this design meets, so the count must fail.
cells-bad: $(SYNTH_ODB)
	mkdir -p $(FLOW)/reports
	! CELLS_PLANNED=34000 $(OPENROAD) scripts/count_cells.tcl 2>&1 | tee $(FLOW)/reports/cells_bad.rpt
	grep -q '^CELLS FAIL: the cell count is missed' $(FLOW)/reports/cells_bad.rpt

# Reset clear arcs must not reach a bank input
reset-paths: $(SYNTH_ODB)
	mkdir -p $(FLOW)/reports
	$(OPENROAD) scripts/reset_paths.tcl 2>&1 | tee $(FLOW)/reports/reset_paths.rpt

# Floorplan, scan and power grid
$(FLOW)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl $(STAGE_DEPS)
	$(call run_stage,floorplan)

$(FLOW)/2_2_scan.odb: $(FLOW)/2_1_floorplan.odb flow/scan.tcl $(STAGE_DEPS)
	$(call run_stage,scan)

$(FLOW)/2_3_pdn.odb: $(FLOW)/2_2_scan.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call run_stage,pdn)

floorplan: $(FLOW)/2_1_floorplan.odb
scan: $(FLOW)/2_2_scan.odb
pdn: $(FLOW)/2_3_pdn.odb

# Placement
$(FLOW)/3_1_place.odb: $(FLOW)/2_3_pdn.odb flow/place.tcl $(STAGE_DEPS)
	$(call run_stage,place)

$(FLOW)/3_2_spares.odb: $(FLOW)/3_1_place.odb flow/spares.tcl $(STAGE_DEPS)
	$(call run_stage,spares)

$(FLOW)/3_3_stitch.odb: $(FLOW)/3_2_spares.odb flow/stitch.tcl $(STAGE_DEPS)
	$(call run_stage,stitch)

$(FLOW)/3_4_repair.odb: $(FLOW)/3_3_stitch.odb flow/repair.tcl $(STAGE_DEPS)
	$(call run_stage,repair)

$(FLOW)/3_5_detail.odb: $(FLOW)/3_4_repair.odb flow/detail.tcl $(STAGE_DEPS)
	$(call run_stage,detail)

place: $(FLOW)/3_1_place.odb
spares: $(FLOW)/3_2_spares.odb
stitch: $(FLOW)/3_3_stitch.odb
repair: $(FLOW)/3_4_repair.odb
detail placed: $(FLOW)/3_5_detail.odb

# Clock tree, routing and finish
ROUTE_DEPS = flow/route_common.tcl $(STAGE_DEPS)

$(FLOW)/4_1_cts.odb: $(FLOW)/3_5_detail.odb flow/cts.tcl $(ROUTE_DEPS)
	$(call run_stage,cts)

$(FLOW)/5_1_grt.odb: $(FLOW)/4_1_cts.odb flow/grt.tcl $(ROUTE_DEPS)
	$(call run_stage,grt)

# Repair on the global routes, which are routed again incrementally
$(FLOW)/5_1_grt_repair.odb: $(FLOW)/5_1_grt.odb flow/grt_repair.tcl $(ROUTE_DEPS)
	$(call run_stage,grt_repair)

$(FLOW)/5_1_antennas.odb: $(FLOW)/5_1_grt_repair.odb flow/antennas.tcl $(ROUTE_DEPS)
	$(call run_stage,antennas)

$(FLOW)/5_2_route.odb: $(FLOW)/5_1_antennas.odb flow/route.tcl $(ROUTE_DEPS)
	$(call run_stage,route)

# Hold repair on the extracted routes, routed again incrementally
$(FLOW)/5_3_eco.odb: $(FLOW)/5_2_route.odb flow/eco_extract.tcl flow/eco.tcl $(ROUTE_DEPS)
	$(call run_stage,eco_extract)
	$(call run_stage,eco)

# The nets that the detailed route left in violation, routed again with every other wire kept
$(FLOW)/5_2_reroute.odb: $(FLOW)/5_2_route.odb flow/reroute.tcl $(ROUTE_DEPS)
	$(call run_stage,reroute)

# The finish stage starts from the reroute, or from the ECO stage with FINISH_FROM=5_3_eco
export FINISH_FROM ?= 5_2_reroute
$(FLOW)/final.odb: $(FLOW)/$(FINISH_FROM).odb flow/finish.tcl $(ROUTE_DEPS)
	$(call run_stage,finish)

# Stream the GDS from the final DEF with the kit's layer map, and merge the cells' and the SRAM's GDS. The LEF paths
# in the generated technology file count from the DEF's folder, or the GDS loses its vias.
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
$(FLOW)/final.gds: $(FLOW)/final.odb
	mkdir -p $(FLOW)/objects $(FLOW)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW)/objects/final.lyt --reference-dir $(FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/objects/final.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/gds.log

cts: $(FLOW)/4_1_cts.odb
grt: $(FLOW)/5_1_grt.odb
grt-repair: $(FLOW)/5_1_grt_repair.odb
antennas: $(FLOW)/5_1_antennas.odb
route: $(FLOW)/5_2_route.odb
reroute: $(FLOW)/5_2_reroute.odb
eco: $(FLOW)/5_3_eco.odb
finish: $(FLOW)/final.gds

# Clock skew and insertion delay, registers and SRAMs apart
CLOCK_DB ?= $(FLOW)/4_1_cts.odb
# The finished layout is timed with the extraction that the finish stage writes beside it
CLOCK_SPEF ?= $(if $(filter %final.odb,$(CLOCK_DB)),$(CLOCK_DB:.odb=.spef))
clock-report: $(CLOCK_DB)
	mkdir -p $(FLOW)/reports
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW)/reports/clock_$(notdir $(CLOCK_DB:.odb=)).rpt

# Allows 1 ps of skew, so the report must fail.
clock-report-bad: $(CLOCK_DB)
	mkdir -p $(FLOW)/reports
	! CLOCK_DB=$(CLOCK_DB) CLOCK_SKEW_LIMIT=0.001 $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(FLOW)/reports/clock_bad.rpt
	grep -q '^CLOCK REPORT FAIL: register skew' $(FLOW)/reports/clock_bad.rpt

# Own checks of the placed design
CHECK_DB ?= $(FLOW)/3_3_stitch.odb
check: $(CHECK_DB)
	mkdir -p $(FLOW)/logs
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(FLOW)/logs/check.log

# Moves one SRAM off its place, so the check must fail.
check-bad: $(CHECK_DB)
	mkdir -p $(FLOW)/logs
	! CHECK_DB=$(CHECK_DB) CHECK_MOVE_MACRO=u_dmem/u_bank2/u_sram $(OPENROAD) scripts/check_placed.tcl 2>&1 \
	  | tee $(FLOW)/logs/check_bad.log

early: $(CHECK_DB)
	signoff run signoff/kozhikode_dsp.toml --early $(CHECK_DB)

TIMING_DB ?= $(FLOW)/3_5_detail.odb
timing: $(TIMING_DB)
	mkdir -p $(FLOW)/reports
	TIMING_DB=$(TIMING_DB) $(OPENROAD) scripts/report_timing.tcl 2>&1 | tee $(FLOW)/reports/timing_$(notdir $(TIMING_DB:.odb=)).rpt

# Clock arrivals at both ends of the failing setup paths, grouped by register
skew-paths: $(TIMING_DB)
	mkdir -p $(FLOW)/reports
	SKEW_DB=$(TIMING_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_PATHS_FILE=$(FLOW)/reports/skew_paths_$(notdir $(TIMING_DB:.odb=)).tsv \
	  $(OPENROAD) scripts/skew_paths.tcl 2>&1 | tee $(FLOW)/reports/skew_paths_$(notdir $(TIMING_DB:.odb=)).rpt

congestion: $(TIMING_DB)
	mkdir -p $(FLOW)/reports
	TIMING_DB=$(TIMING_DB) $(OPENROAD) scripts/congestion.tcl 2>&1 | tee $(FLOW)/reports/congestion_$(notdir $(TIMING_DB:.odb=)).log

image: $(TIMING_DB)
	IMAGE_DB=$(TIMING_DB) $(OPENROAD) scripts/save_image.tcl
	klayout -zz -rd boxes=$(TIMING_DB:.odb=.boxes) -rd out=$(TIMING_DB:.odb=.png) -rd width=2400 -r scripts/layout_image.py

# Tests
test:
	signoff run signoff/kozhikode_dsp.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_test

ci:
	bash .ci/run

clean-flow:
	rm -rf $(FLOW)/2_* $(FLOW)/3_* $(FLOW)/logs $(FLOW)/reports

# Own simulations: four-state reset check on the RTL, scan shift on the stitched netlist
.PHONY: xcheck xcheck-bad scan-sim scan-sim-bad

SIM_SRAM = $(SRAM_DIR)/verilog/$(SRAM_NAME).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_CELLS = $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_CELL_DIR)/sg13g2_stdcell.v

XCHECK ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL_FILES)
xcheck:
	mkdir -p $(XCHECK)
	iverilog -g2012 -DFUNCTIONAL -s reset_xcheck -o $(XCHECK)/reset_xcheck.vvp $(XCHECK_RTL) \
	  tb/cells/sg13g2_slgcp_1.sv $(SIM_SRAM) tb/reset_xcheck.sv 2>$(XCHECK)/compile.log \
	  || { cat $(XCHECK)/compile.log; exit 1; }
	timeout 300 vvp -n $(XCHECK)/reset_xcheck.vvp 2>&1 | tee $(XCHECK)/reset_xcheck.log
	! grep -q ERROR $(XCHECK)/reset_xcheck.log
	grep -q '^RESET XCHECK PASS$$' $(XCHECK)/reset_xcheck.log

# Drops the reset of the host port's response state in a copy of its RTL, so the check must fail.
xcheck-bad:
	mkdir -p $(XCHECK)/bad
	sed '/state_q <= STATE_IDLE;/d' rtl/kdsp_ahb_slave.sv >$(XCHECK)/bad/kdsp_ahb_slave.sv
	! cmp -s rtl/kdsp_ahb_slave.sv $(XCHECK)/bad/kdsp_ahb_slave.sv
	! $(MAKE) --no-print-directory xcheck XCHECK=$(XCHECK)/bad \
	  XCHECK_RTL="$(patsubst rtl/kdsp_ahb_slave.sv,$(XCHECK)/bad/kdsp_ahb_slave.sv,$(RTL_FILES))"
	grep -q 'ahb_hreadyout is x after reset' $(XCHECK)/bad/reset_xcheck.log

SCAN_DB ?= $(FLOW)/3_3_stitch.odb
SCAN_REPORT ?= $(dir $(SCAN_DB))reports/scan_chains.rpt
SCAN_SIM ?= $(BUILD)/scan_sim
SCAN_NETLIST ?= $(SCAN_SIM)/netlist.v

$(SCAN_SIM)/netlist.v: $(SCAN_DB) scripts/write_netlist.tcl
	mkdir -p $(SCAN_SIM)
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$@ $(OPENROAD) scripts/write_netlist.tcl

# The kit's flop models have no clock-to-output delay, so every scan flop is swapped for a wrapper in tb/cells
# that delays Q. Without it, whether a flop behind a clock gate or tree samples the old or the new data depends
# on the order of delta cycles.
scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SIM)
	sed -E 's/^( *)(sg13g2_sdfrbpq_[12]|sg13g2_sdfrbp_[12]) /\1\2_delayed /' $(SCAN_NETLIST) >$(SCAN_SIM)/netlist_sim.v
	test $$(grep -cE '^ *sg13g2_sdf' $(SCAN_NETLIST)) -eq $$(grep -cE '^ *sg13g2_sdf\w+_delayed ' $(SCAN_SIM)/netlist_sim.v) \
	  || { echo "scan flops of a type without a delayed model in tb/cells"; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -s scan_shift -o $(SCAN_SIM)/scan_shift.vvp $(SIM_CELLS) $(SIM_SRAM) \
	  tb/cells/sg13g2_sdfrbpq_1_delayed.sv tb/cells/sg13g2_sdfrbpq_2_delayed.sv tb/cells/sg13g2_sdfrbp_1_delayed.sv \
	  tb/cells/sg13g2_sdfrbp_2_delayed.sv $(SCAN_SIM)/netlist_sim.v \
	  tb/scan_shift.sv 2>$(SCAN_SIM)/compile.log || { cat $(SCAN_SIM)/compile.log; exit 1; }
	timeout 1200 vvp -n $(SCAN_SIM)/scan_shift.vvp +chains=$(SCAN_REPORT) 2>&1 | tee $(SCAN_SIM)/scan_shift.log
	! grep -q ERROR $(SCAN_SIM)/scan_shift.log
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_SIM)/scan_shift.log

# Lengthens chain 0 by one flop in a copy of the chain report, so the check must fail.
scan-sim-bad: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SIM)/bad
	awk '$$1 == "chain" && $$2 == 0 { $$4 = $$4 + 1 } { print }' $(SCAN_REPORT) >$(SCAN_SIM)/bad/scan_chains.rpt
	! cmp -s $(SCAN_REPORT) $(SCAN_SIM)/bad/scan_chains.rpt
	! $(MAKE) --no-print-directory scan-sim SCAN_SIM=$(SCAN_SIM)/bad SCAN_NETLIST=$(SCAN_NETLIST) \
	  SCAN_REPORT=$(SCAN_SIM)/bad/scan_chains.rpt
	grep -q '^chain 0: .*FAIL$$' $(SCAN_SIM)/bad/scan_shift.log

# Hand-off views
# The GDS is the finish stage's. The other views come from the routed database, and each Liberty view from a
# session of its own with only that corner's libraries read.
.PHONY: views views-check views-bad

VIEWS_DB ?= $(FLOW)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS ?= $(FLOW)/views
VIEWS_PARASITICS ?= extract
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEW_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_SESSION_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),.lef .v .pg.v .spef .sdc)
VIEW_FILES = $(VIEWS)/$(DESIGN_NAME).gds $(VIEW_SESSION_FILES) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_NAME)_%.lib)
export VIEWS VIEWS_DB VIEWS_PARASITICS

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_SESSION_FILES) &: $(VIEWS_DB) scripts/write_views.tcl $(SDC_FILE)
	mkdir -p $(VIEWS)/logs
	$(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/logs/views.log

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME).spef scripts/write_timing_view.tcl flow/corner_rc.tcl $(SDC_FILE)
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEW_LIBS_$*)" $(OPENROAD) scripts/write_timing_view.tcl 2>&1 \
	  | tee $(VIEWS)/logs/timing_$*.log

views: $(VIEW_FILES)

views-check:
	mkdir -p $(VIEWS)/logs
	klayout -b -rd views=$(VIEWS) -rd design=$(DESIGN_NAME) -rd corners="$(VIEW_CORNERS)" -r scripts/check_views.py \
	  2>&1 | tee $(VIEWS)/logs/check.log
	grep -q '^VIEWS CHECK PASS$$' $(VIEWS)/logs/check.log

# Links the views into a second folder, renames the abstract's macro, puts the slow Liberty in place of the fast one
# and empties the SPEF, so the check must fail on all three.
VIEWS_BAD = $(VIEWS)_bad
views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln -s $(abspath $(VIEW_FILES)) $(VIEWS_BAD)
	rm $(VIEWS_BAD)/$(DESIGN_NAME).lef $(VIEWS_BAD)/$(DESIGN_NAME)_fast_1p32V_m40C.lib $(VIEWS_BAD)/$(DESIGN_NAME).spef
	sed 's/^MACRO $(DESIGN_NAME)$$/MACRO $(DESIGN_NAME)_old/' $(VIEWS)/$(DESIGN_NAME).lef >$(VIEWS_BAD)/$(DESIGN_NAME).lef
	cp $(VIEWS)/$(DESIGN_NAME)_slow_1p08V_125C.lib $(VIEWS_BAD)/$(DESIGN_NAME)_fast_1p32V_m40C.lib
	touch $(VIEWS_BAD)/$(DESIGN_NAME).spef
	! $(MAKE) --no-print-directory views-check VIEWS=$(VIEWS_BAD)
	grep -q '^FAIL: .*_fast_1p32V_m40C.lib .*same' $(VIEWS_BAD)/logs/check.log
	grep -q '^FAIL: .*\.spef is empty' $(VIEWS_BAD)/logs/check.log
	grep -q '^FAIL: .*\.lef names $(DESIGN_NAME)_old' $(VIEWS_BAD)/logs/check.log

# Sign-off from the sources
# Every result is removed first, so that the verdict rests on one build from this checkout. A step runs even when
# one before it failed, and the own checks are given their database with -o, so that a failed stage is not built
# again. A check whose database is missing cannot run, and counts as failed.
.PHONY: signoff

DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
# Checks that the sign-off runs side by side; each timing session holds the whole layout in memory
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt
# The own checks of the placed design and the clock report judge the finished layout
FINAL_DB = $(FLOW)/final.odb

# Run a step if its inputs exist and note the result
signoff_step = $(if $(DRY_RUN),$(3),@echo "== $(1)"; missing="$$(for file in $(2); do [ -e $$file ] || echo -n " $$file"; done)"; \
  if [ -n "$$missing" ]; then result="not run, missing$$missing"; elif $(3); then result=pass; else result=FAIL; fi; \
  echo "$(1): $$result" | tee -a $(SIGNOFF_SUMMARY))

# With SIGNOFF_KEEP_FLOW=1 the flow's stage databases stay, and the flow step remakes only the stages whose inputs are
# newer than them, so that a run restarts from the stage that changed.
SIGNOFF_KEEP_FLOW ?= 0
signoff:
	rm -rf $(if $(filter 1,$(SIGNOFF_KEEP_FLOW)),,$(FLOW)) $(XCHECK) $(SCAN_SIM) $(SIGNOFF_SUMMARY)
	mkdir -p $(BUILD)
	$(call signoff_step,flow,,$(MAKE) --no-print-directory finish)
	$(call signoff_step,views,$(VIEWS_DB) $(VIEWS_GDS),$(MAKE) --no-print-directory -o $(VIEWS_DB) -o $(VIEWS_GDS) views)
	$(call signoff_step,signoff run,,signoff run signoff/kozhikode_dsp.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record 2>&1 \
	  | tee $(BUILD)/signoff_run.log)
	$(call signoff_step,xcheck,,$(MAKE) --no-print-directory xcheck)
	$(call signoff_step,reset-paths,$(SYNTH_ODB),$(MAKE) --no-print-directory -o $(SYNTH_ODB) reset-paths)
	$(call signoff_step,scan-sim,$(SCAN_DB),$(MAKE) --no-print-directory -o $(SCAN_DB) scan-sim)
	$(call signoff_step,check,$(FINAL_DB),$(MAKE) --no-print-directory -o $(FINAL_DB) check CHECK_DB=$(FINAL_DB))
	$(call signoff_step,clock-report,$(FINAL_DB) $(FINAL_DB:.odb=.spef),$(MAKE) --no-print-directory -o $(FINAL_DB) \
	  clock-report CLOCK_DB=$(FINAL_DB))
	$(call signoff_step,views-check,,$(MAKE) --no-print-directory views-check)
	$(call signoff_step,respin,,$(MAKE) --no-print-directory signoff-respin)
	@echo "Sign-off summary"
	@cat $(SIGNOFF_SUMMARY)
	@grep -h '^SIGNOFF ' $(BUILD)/signoff_run.log || echo "signoff run gave no verdict"
	@grep -h '^SIGNOFF ' $(RESPIN_SIGNOFF_LOG) || echo "the respin's signoff run gave no verdict"
	! grep -qv ': pass$$' $(SIGNOFF_SUMMARY)

# Supply feed points for the sign-off's drop analysis, from the power grid
POWER_DB ?= $(FLOW)/2_3_pdn.odb
power-sources: $(POWER_DB)
	POWER_DB=$(POWER_DB) POWER_TOML=signoff/kozhikode_dsp.power.toml $(OPENROAD) scripts/power_sources.tcl

# Own checks on bad inputs
# Each target feeds one check a bad input and passes only when that check reports the fault it was given.
.PHONY: check-cores-bad check-spares-bad check-start-bad latency-bad

# Puts one cell of u_core_a 10 um west of the fence of u_core_b.
check-cores-bad: $(CHECK_DB)
	mkdir -p $(FLOW)/logs
	! CHECK_DB=$(CHECK_DB) CHECK_CLOSE_CELL=1 $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(FLOW)/logs/check_cores_bad.log
	grep -q '^FAIL regions/apart_ab: .* cells 10\.[0-9] um apart' $(FLOW)/logs/check_cores_bad.log

# Hangs one spare flop on the root net of its clock in a database with clock trees.
LEAF_DB ?= $(FLOW)/4_1_cts.odb
check-spares-bad: $(LEAF_DB)
	mkdir -p $(FLOW)/logs
	! CHECK_DB=$(LEAF_DB) CHECK_SPARE_ON_ROOT=1 $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(FLOW)/logs/check_spares_bad.log
	grep -qE '^FAIL spares/leaves: .* on (fab_)?clk(;|$$)' $(FLOW)/logs/check_spares_bad.log

# Reads the placed database as the floorplan, whose cells fill more than 52% of the core.
check-start-bad: $(CHECK_DB)
	mkdir -p $(FLOW)/logs
	! CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_DB) $(OPENROAD) scripts/check_placed.tcl 2>&1 \
	  | tee $(FLOW)/logs/check_start_bad.log
	grep -q '^FAIL utilization/start:' $(FLOW)/logs/check_start_bad.log

# Each sed script in tests/cases delays one event in a copy of one RTL file, and the bench run that measures it
# must print its LATENCY FAIL line. The bench is built at -O0, which compiles in a few minutes where -O1 takes a
# quarter of an hour.
LATENCY_BAD ?= $(BUILD)/latency_bad
BENCH_FLAGS = --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module kdsp_tb -o bench --x-initial unique --x-assign unique

# $(1) case, $(2) RTL file, $(3) bench run, $(4) expected line
define late_bench
	mkdir -p $(LATENCY_BAD)/$(1)
	sed -f tests/cases/late_$(1).sed rtl/$(2) >$(LATENCY_BAD)/$(1)/$(2)
	! cmp -s rtl/$(2) $(LATENCY_BAD)/$(1)/$(2)
	verilator $(BENCH_FLAGS) --Mdir $(LATENCY_BAD)/$(1)/obj $(SIM_SRAM) tb/cells/sg13g2_slgcp_1.sv \
	  $(patsubst rtl/$(2),$(LATENCY_BAD)/$(1)/$(2),$(RTL_FILES)) model/kdsp_model.sv tb/kdsp_tb.sv \
	  >$(LATENCY_BAD)/$(1)/build.log 2>&1 || { tail -20 $(LATENCY_BAD)/$(1)/build.log; exit 1; }
	$(MAKE) --no-print-directory -s -C $(LATENCY_BAD)/$(1)/obj -f Vkdsp_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	  >>$(LATENCY_BAD)/$(1)/build.log 2>&1 || { tail -20 $(LATENCY_BAD)/$(1)/build.log; exit 1; }
	timeout 300 $(LATENCY_BAD)/$(1)/obj/bench +test=$(3) +period_ns=7.407 >$(LATENCY_BAD)/$(1)/$(3).log 2>&1 || true
	grep -E '^(LATENCY|FIGURE)' $(LATENCY_BAD)/$(1)/$(3).log || true
	grep -q '^$(4)' $(LATENCY_BAD)/$(1)/$(3).log
	echo "$(1): the bench failed on the late copy of $(2), as intended"
endef

# WEST_WRITE counts a word one edge late, the east engine takes each start one edge late, and the resync
# controller copies eight unused state items ahead of the real ones.
latency-bad:
	$(call late_bench,west,kdsp_west.sv,streams,LATENCY FAIL west word readable)
	$(call late_bench,east,kdsp_east.sv,streams,LATENCY FAIL first east word)
	$(call late_bench,resync,kdsp_resync.sv,resync,LATENCY FAIL resync)

# The sign-off bench elaborates the top at its default, MAC_LANES = 1, which switches the second MAC lane's logic
# off (dsp_core_product's g_two_lanes and g_partial_two, dsp_core's g_lane1 and the two-lane selects). bench-lanes
# builds the same bench on a copy of tb/kdsp_tb.sv whose dut is set to MAC_LANES = 2 and runs each run of
# design.json's bench. A run passes when its last line (Verilator's own '- ' lines aside) is BENCH PASS, with no FAIL
# line or Verilator error, and the ID register read two lanes. The bench takes the lane count from the ID register,
# and its model follows it.
LANES ?= $(BUILD)/bench_lanes
LANES_RTL ?= $(RTL_FILES)
LANES_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-lanes:
	rm -rf $(LANES)/obj $(LANES)/runs
	mkdir -p $(LANES)/runs
	sed -E 's/^( *)kozhikode_dsp dut \(/\1kozhikode_dsp #(.MAC_LANES(2)) dut (/' tb/kdsp_tb.sv >$(LANES)/kdsp_tb.sv
	test $$(grep -c '^ *kozhikode_dsp #(.MAC_LANES(2)) dut ($$' $(LANES)/kdsp_tb.sv) -eq 1 \
	  || { echo "bench-lanes: the dut instance of tb/kdsp_tb.sv was not found"; exit 1; }
	test -n "$(LANES_RUNS)" || { echo "bench-lanes: no bench runs in design.json"; exit 1; }
	verilator $(BENCH_FLAGS) --Mdir $(LANES)/obj $(SIM_SRAM) tb/cells/sg13g2_slgcp_1.sv $(LANES_RTL) \
	  model/kdsp_model.sv $(LANES)/kdsp_tb.sv >$(LANES)/build.log 2>&1 || { tail -20 $(LANES)/build.log; exit 1; }
	$(MAKE) --no-print-directory -s -C $(LANES)/obj -f Vkdsp_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	  >>$(LANES)/build.log 2>&1 || { tail -20 $(LANES)/build.log; exit 1; }
	@status=0; \
	for run in $(LANES_RUNS); do \
	  log=$(LANES)/runs/$$(echo $$run | tr -d '+').log; \
	  timeout 300 $(LANES)/obj/bench $${run//,/ } +period_ns=$(LANES_PERIOD) +verilator+quiet >$$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE '^(FAIL|BENCH FAIL)|%Error' $$log \
	    && grep -q 'ID reports 2 MAC lanes' $$log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL (exit $$code)"; grep -E 'FAIL|%Error|ID reports' $$log | head -5; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "BENCH LANES PASS"; else echo "BENCH LANES FAIL"; fi; \
	exit $$status

# Removes the second lane's carry vector (second_carry of g_two_lanes) from a copy of dsp_core_product.sv, so the
# check must fail in a bench run.
bench-lanes-bad:
	mkdir -p $(LANES)/bad
	sed '/assign second_carry *=/d' rtl/dsp_core_product.sv >$(LANES)/bad/dsp_core_product.sv
	test $$(( $$(wc -l <rtl/dsp_core_product.sv) - $$(wc -l <$(LANES)/bad/dsp_core_product.sv) )) -eq 1
	! $(MAKE) --no-print-directory bench-lanes LANES=$(LANES)/bad \
	  LANES_RTL="$(patsubst rtl/dsp_core_product.sv,$(LANES)/bad/dsp_core_product.sv,$(RTL_FILES))"
	grep -lE '^(FAIL|BENCH FAIL)' $(LANES)/bad/runs/*.log
	echo "bench-lanes failed on the copy without second_carry, as intended"

# Runs a script of your own in the flow's environment, for example make run-script SCRIPT=debug.tcl
run-script:
	$(OPENROAD) $(SCRIPT)

# Metal-only respin
# The respin's sources are a copy of the frozen RTL, testbench and model with the patches in eco/ applied in order,
# so that rtl/ and tb/ keep building the base.
.PHONY: respin-sources respin-test respin-synth respin-cells respin-bench-bad

RESPIN ?= $(BUILD)/respin
RESPIN_SRC = $(RESPIN)/src
RESPIN_PATCHES = eco/east_priority.patch eco/scrub_flag.patch eco/bench_east_priority.patch eco/bench_scrub_flag.patch
RESPIN_RTL_FILES = $(RTL_FILES:%=$(RESPIN_SRC)/%)

respin-sources:
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r rtl tb model $(RESPIN_SRC)
	for patch in $(RESPIN_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(RESPIN_SRC) --no-backup-if-mismatch -r - <$$patch || exit 1; \
	done
	sed -E 's#"(rtl|tb|model)/#"$(RESPIN_SRC)/\1/#; s#^( *)"tests/cases/conflict.hex",#&\n\1"tests/cases/east_stall.hex",#' \
	  design.json >$(RESPIN_SRC)/design.json
	grep -q east_stall.hex $(RESPIN_SRC)/design.json

respin-test: respin-sources
	signoff run signoff/kozhikode_dsp_respin.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,mutants \
	  --out $(RESPIN)/signoff_test

# Synthesis of the patched RTL beside the base's, for the mapping onto spares
respin-synth: respin-sources
	$(MAKE) --no-print-directory synth FLOW_VARIANT=respin RTL_FILES="$(RESPIN_RTL_FILES)"

respin-cells: respin-synth
	$(MAKE) --no-print-directory cells FLOW_VARIANT=respin RTL_FILES="$(RESPIN_RTL_FILES)"

# Respin database, GDS and views
# Each change is a script on the base's finished database that reconnects placed spare cells and routes their nets
# again. The respin's stages, GDS and views lie in $(RESPIN)/flow, apart from the base's.
.PHONY: respin-route respin-gds respin-views respin-views-check respin-spares-bad

RESPIN_FLOW = $(RESPIN)/flow
RESPIN_START ?= $(FLOW)/final.odb
RESPIN_NETLIST = $(FLOW)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/respin/1_2_yosys.v
RESPIN_DEPS = flow/respin_common.tcl scripts/respin_patch.py $(ROUTE_DEPS)
export RESPIN_START RESPIN_NETLIST
respin_stage = mkdir -p $(RESPIN_FLOW)/logs && FLOW_BUILD=$(RESPIN_FLOW) $(OPENROAD) flow/$(1).tcl 2>&1 \
  | tee $(RESPIN_FLOW)/logs/$(1).log

$(RESPIN_FLOW)/6_1_east.odb: $(RESPIN_START) $(RESPIN_NETLIST) flow/respin_east.tcl $(RESPIN_DEPS)
	$(call respin_stage,respin_east)

$(RESPIN_FLOW)/6_2_flag.odb: $(RESPIN_FLOW)/6_1_east.odb flow/respin_flag.tcl $(RESPIN_DEPS)
	$(call respin_stage,respin_flag)

$(RESPIN_FLOW)/final.odb: $(RESPIN_FLOW)/6_2_flag.odb flow/respin_finish.tcl $(RESPIN_DEPS)
	$(call respin_stage,respin_finish)

respin-route: $(RESPIN_FLOW)/final.odb

# The base's GDS rule streams the respin's final DEF with FLOW pointed at the respin's folder
respin-gds: $(RESPIN_FLOW)/final.odb
	$(MAKE) --no-print-directory -o $(RESPIN_FLOW)/final.odb $(RESPIN_FLOW)/final.gds FLOW=$(RESPIN_FLOW)

respin-views: $(RESPIN_FLOW)/final.odb
	$(MAKE) --no-print-directory -o $(RESPIN_FLOW)/final.odb -o $(RESPIN_FLOW)/final.gds views \
	  VIEWS_DB=$(RESPIN_FLOW)/final.odb VIEWS=$(RESPIN_FLOW)/views

respin-views-check:
	$(MAKE) --no-print-directory views-check VIEWS=$(RESPIN_FLOW)/views

# The project's own checks on the respin: the four-state reset check on the patched RTL, the scan shift through
# the base's chains, which the respin keeps, and the clock report of its extracted layout
.PHONY: respin-xcheck respin-scan-sim respin-clock-report

respin-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK=$(RESPIN)/xcheck XCHECK_RTL="$(RESPIN_RTL_FILES)"

respin-scan-sim:
	$(MAKE) --no-print-directory -o $(RESPIN_FLOW)/final.odb scan-sim SCAN_DB=$(RESPIN_FLOW)/final.odb \
	  SCAN_SIM=$(RESPIN)/scan_sim SCAN_REPORT=$(SCAN_REPORT)

respin-clock-report:
	$(MAKE) --no-print-directory -o $(RESPIN_FLOW)/final.odb clock-report CLOCK_DB=$(RESPIN_FLOW)/final.odb \
	  FLOW=$(RESPIN_FLOW)

# Allows the east change's gates only 10 um from where their connections put them, so the script must stop.
respin-spares-bad: $(RESPIN_START)
	mkdir -p $(RESPIN)/bad/flow/logs
	! FLOW_BUILD=$(RESPIN)/bad/flow RESPIN_SPARE_REACH=10 $(OPENROAD) flow/respin_east.tcl 2>&1 \
	  | tee $(RESPIN)/bad/flow/logs/respin_east.log
	grep -q '^PATCH FAIL: the spares near the patch are too few' $(RESPIN)/bad/flow/logs/respin_east.log
	! test -e $(RESPIN)/bad/flow/6_1_east.odb

# Respin sign-off from the base's finished layout: patched sources and their synthesis, the two ECO scripts, GDS,
# views, the sign-off run and the layer comparison, each noted in the summary of make signoff
.PHONY: signoff-respin

RESPIN_SIGNOFF_LOG = $(BUILD)/signoff_respin_run.log

signoff-respin:
	rm -rf $(RESPIN) $(RESPIN_NETLIST:/1_2_yosys.v=) $(RESPIN_SIGNOFF_LOG)
	$(call signoff_step,respin synthesis,,$(MAKE) --no-print-directory respin-synth)
	$(call signoff_step,respin layout,$(RESPIN_START) $(RESPIN_NETLIST),$(MAKE) --no-print-directory \
	  -o $(RESPIN_START) -o $(RESPIN_NETLIST) respin-gds)
	$(call signoff_step,respin views,$(RESPIN_FLOW)/final.odb $(RESPIN_FLOW)/final.gds,$(MAKE) --no-print-directory \
	  -o $(RESPIN_FLOW)/final.odb -o $(RESPIN_FLOW)/final.gds respin-views)
	$(call signoff_step,respin signoff run,,signoff run signoff/kozhikode_dsp_respin.toml -D build=$(BUILD) \
	  -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(RESPIN_SIGNOFF_LOG))
	$(call signoff_step,respin views-check,,$(MAKE) --no-print-directory respin-views-check)
	$(call signoff_step,respin xcheck,,$(MAKE) --no-print-directory respin-xcheck)
	$(call signoff_step,respin scan-sim,$(RESPIN_FLOW)/final.odb $(SCAN_REPORT),$(MAKE) --no-print-directory \
	  respin-scan-sim)
	$(call signoff_step,respin clock-report,$(RESPIN_FLOW)/final.odb $(RESPIN_FLOW)/final.spef,$(MAKE) \
	  --no-print-directory respin-clock-report)
	$(call signoff_step,layer comparison,$(BASE_GDS) $(RESPIN_GDS),$(MAKE) --no-print-directory respin-layers)

# Layer comparison of the base and respin GDS below Metal1
.PHONY: respin-layers respin-layers-bad

BASE_GDS ?= $(FLOW)/final.gds
RESPIN_GDS ?= $(RESPIN)/flow/final.gds
LAYER_COMPARE_LOG ?= $(RESPIN)/logs/compare_layers.log

respin-layers:
	mkdir -p $(dir $(LAYER_COMPARE_LOG))
	klayout -b -rd base=$(BASE_GDS) -rd respin=$(RESPIN_GDS) -rd tech_lef=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd threads=$(THREADS) \
	  -r scripts/compare_layers.py 2>&1 | tee $(LAYER_COMPARE_LOG)
	grep -q '^LAYER COMPARE PASS$$' $(LAYER_COMPARE_LOG)

# Moves one NAND cell of the base by one site in a copy, so the comparison must fail on the layers below Metal1.
respin-layers-bad:
	mkdir -p $(RESPIN)/bad
	klayout -b -rd source=$(BASE_GDS) -rd master=sg13g2_nand2_2 -rd out=$(RESPIN)/bad/moved.gds -r eco/move_cell.py
	! $(MAKE) --no-print-directory respin-layers RESPIN_GDS=$(RESPIN)/bad/moved.gds \
	  LAYER_COMPARE_LOG=$(RESPIN)/bad/compare_layers.log
	grep -q '^FAIL: layer 1/0 (Activ' $(RESPIN)/bad/compare_layers.log

# Runs the respin's testbench on the frozen RTL, so the east stream and scrubber flag cases must fail.
RESPIN_BAD = $(RESPIN)/bench_bad
respin-bench-bad: respin-sources
	rm -rf $(RESPIN_BAD)
	mkdir -p $(RESPIN_BAD)
	verilator $(BENCH_FLAGS) --Mdir $(RESPIN_BAD)/obj $(SIM_SRAM) tb/cells/sg13g2_slgcp_1.sv $(RTL_FILES) \
	  $(RESPIN_SRC)/model/kdsp_model.sv $(RESPIN_SRC)/tb/kdsp_tb.sv >$(RESPIN_BAD)/build.log 2>&1 \
	  || { tail -20 $(RESPIN_BAD)/build.log; exit 1; }
	$(MAKE) --no-print-directory -s -C $(RESPIN_BAD)/obj -f Vkdsp_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	  >>$(RESPIN_BAD)/build.log 2>&1 || { tail -20 $(RESPIN_BAD)/build.log; exit 1; }
	for run in east_conflict registers; do \
	  echo "running $$run on the frozen RTL"; \
	  timeout 300 $(RESPIN_BAD)/obj/bench +test=$$run +period_ns=7.407 >$(RESPIN_BAD)/$$run.log 2>&1 || true; \
	  grep '^FAIL' $(RESPIN_BAD)/$$run.log | head -5 || true; \
	  grep -q '^BENCH FAIL' $(RESPIN_BAD)/$$run.log || exit 1; \
	done
	grep -q '^FAIL: .* gaps, expected none' $(RESPIN_BAD)/east_conflict.log
	grep -q '^FAIL: a load into the streamed bank stalled' $(RESPIN_BAD)/east_conflict.log
	grep -q '^FAIL: STATUS .* after the DMEM scrubber' $(RESPIN_BAD)/registers.log
	grep -q '^FAIL: irq_err not 1 .* after the DMEM scrubber' $(RESPIN_BAD)/registers.log
	echo "the respin's bench failed on the frozen RTL, as intended"
