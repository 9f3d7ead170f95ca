# Kozhikode-DSP review cases

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/review
THREADS ?= 2

RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIM_SRAM = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FLAGS = --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module kdsp_tb -o bench --x-initial unique --x-assign unique
PROBE = tests/review/review_probe.sv tests/review/review_single_reg.sv

# case, bench run, RTL file that its undo script changes (none for INJECT-IDLE, whose bad input is a register index)
CASES = DR-18:ecc:dsp_core.sv DR-19:ecc:dsp_core.sv DR-20:resync:kdsp_resync.sv DR-21:resync:dsp_core.sv \
  INJECT-IDLE:workload:-

.PHONY: all bad

# $(1) build folder, $(2) RTL files
define build_bench
	mkdir -p $(1)
	cd $(ROOT) && verilator $(BENCH_FLAGS) --Mdir $(1)/obj $(SIM_SRAM) tb/cells/sg13g2_slgcp_1.sv $(2) \
	  model/kdsp_model.sv tb/kdsp_tb.sv $(PROBE) >$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(MAKE) --no-print-directory -s -C $(1)/obj -f Vkdsp_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	  >>$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Every case must pass in its bench run, and the bench run must pass as well.
all:
	@echo "building the bench with the review probe"
	$(call build_bench,$(BUILD)/good,$(RTL_FILES))
	@status=0; \
	for entry in $(CASES); do \
	  IFS=: read -r name run file <<<"$$entry"; \
	  log=$(BUILD)/good/$$name.log; \
	  echo "$$name on test=$$run"; \
	  (cd $(ROOT) && timeout 1800 $(BUILD)/good/obj/bench +test=$$run +period_ns=7.407 +review=$$name >$$log 2>&1) || true; \
	  grep -E 'REVIEW|BENCH' $$log | tail -8 || true; \
	  if grep -q "^REVIEW PASS $$name$$" $$log && grep -q '^BENCH PASS$$' $$log; then echo "$$name: pass"; \
	  else echo "$$name: FAIL"; status=1; fi; \
	done; \
	exit $$status

# Each DR case runs on a copy of the RTL with its fix undone by tests/cases/review_*.sed, and INJECT-IDLE with
# FAULT_CORE.INDEX at 5. Each must fail there.
bad:
	@status=0; \
	for entry in $(CASES); do \
	  IFS=: read -r name run file <<<"$$entry"; \
	  folder=$(BUILD)/bad_$$name; \
	  mkdir -p $$folder; \
	  files="$(RTL_FILES)"; \
	  extra=+review_index=5; \
	  if [ "$$file" != - ]; then \
	    script=$(ROOT)/tests/cases/review_$$(echo $$name | tr -d '-' | tr 'A-Z' 'a-z').sed; \
	    sed -f $$script $(ROOT)/rtl/$$file >$$folder/$$file; \
	    if cmp -s $(ROOT)/rtl/$$file $$folder/$$file; then echo "$$name: $$script changes nothing"; status=1; continue; fi; \
	    files=$${files/rtl\/$$file/$$folder\/$$file}; \
	    extra=; \
	    echo "building the bench for $$name with $$file undone"; \
	  else \
	    echo "building the bench for $$name, to run with $$extra"; \
	  fi; \
	  $(MAKE) --no-print-directory -s build-one FOLDER=$$folder FILES="$$files" || { status=1; continue; }; \
	  log=$$folder/$$name.log; \
	  (cd $(ROOT) && timeout 1800 $$folder/obj/bench +test=$$run +period_ns=7.407 +review=$$name $$extra >$$log 2>&1) || true; \
	  grep -E 'REVIEW|BENCH' $$log | tail -8 || true; \
	  if grep -q "^REVIEW FAIL $$name" $$log; then echo "$$name: fails there, as intended"; \
	  else echo "$$name: did NOT fail"; status=1; fi; \
	done; \
	exit $$status

.PHONY: build-one
build-one:
	$(call build_bench,$(FOLDER),$(FILES))
