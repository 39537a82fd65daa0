# Place, clip and merge unit: testbench, lint and out-of-context timing
ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/merge
# fix ROOT before the include changes MAKEFILE_LIST
ROOT  := $(ROOT)
include $(ROOT)/tb/coverage.mk

RTL   := $(ROOT)/rtl/merge/rme_merge_pipeline.v $(ROOT)/rtl/merge/rme_merge_unit.v
STORE := $(ROOT)/rtl/bandstore/rme_band_store.v $(ROOT)/rtl/bandstore/rme_band_store_color.v
LIB   := $(ROOT)/fpga/lib/rme_sram_1r1w.v
TB    := $(ROOT)/tb/merge/tb_merge_harness.v $(ROOT)/tb/merge/tb_merge_unit.cpp
MODEL := $(wildcard $(ROOT)/model/src/*.cpp)
SIM   := $(BUILD)/obj/Vtb_merge_harness

SEED ?= 1
FREQ ?= 66.7
JOBS ?= 3

.PHONY: test seeds lint mutants ooc ooc-seeds equivalence colors

test: $(SIM)
	$(call coverage_mark,test) timeout 120 $(SIM) +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) $(call coverage_file,test)

seeds: $(SIM)
	for s in 2 3 4 5; do timeout 120 $(SIM) +seed=$$s +verilator+rand+reset+2 +verilator+seed+$$s | tail -1 || exit 1; done

$(SIM): $(RTL) $(STORE) $(LIB) $(TB) $(MODEL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -O2 --x-initial unique --top-module tb_merge_harness -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" $(RTL) $(STORE) $(LIB) $(TB) $(MODEL) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_merge_unit $(RTL)
	iverilog -g2005 -o $(BUILD)/lint.vvp -s rme_merge_unit $(RTL)

# Planted faults, each of which the testbench must catch
mutants:
	bash $(ROOT)/tb/merge/run_mutants.sh $(BUILD)/mutants

# Out of context on the LFE5U-85F-8 (CABGA756): one unit with its 16 RAMs
SEEDS ?= 1 2 3

ooc: ooc-synth
	$(MAKE) --no-print-directory ooc-seed-$(SEED)

ooc-seeds: ooc-synth
	@for s in $(SEEDS); do $(MAKE) --no-print-directory ooc-seed-$$s || exit 1; done

.PHONY: ooc-synth
ooc-synth:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(STORE) $(LIB) $(ROOT)/tb/merge/ooc/rme_merge_ooc.v; synth_ecp5 -nowidelut -top rme_merge_ooc -json merge.json; tee -o stat.txt stat"

ooc-seed-%:
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json merge.json \
		--out-of-context --freq $(FREQ) --placer static --seed $* --report report_seed$*.json \
		> pnr_seed$*.log 2>&1
	grep -E "Max frequency|TRELLIS_(COMB|FF)|DP16KD|TRELLIS_RAMW" $(BUILD)/ooc/pnr_seed$*.log | tail -8

# Synthesis of the four units on shared lane buses, which share the logic that
# depends on the lane inputs alone, as in the whole design
colors:
	mkdir -p $(BUILD)/colors
	cd $(BUILD)/colors && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(ROOT)/tb/merge/ooc/rme_merge_colors.v; synth_ecp5 -nowidelut -top rme_merge_colors; tee -o stat.txt stat"
	grep -E " (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(BUILD)/colors/stat.txt

# Pipeline against the same file at REFERENCE, bounded from reset and proved by PDR
REFERENCE ?= 6150407

equivalence:
	bash $(ROOT)/tb/merge/equivalence/run.sh $(ROOT) $(BUILD)/equivalence $(REFERENCE)
