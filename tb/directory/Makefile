# Object directory: testbench, lint and out-of-context timing
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/download/directory
include $(ROOT)/tb/coverage.mk

RTL := $(ROOT)/rtl/directory/rme_directory.v
LIB := $(ROOT)/fpga/lib/rme_sram_1r1w.v
TB  := $(ROOT)/tb/directory/tb_rme_directory.cpp
SIM := $(BUILD)/obj/Vrme_directory

SEED ?= 1
FREQ ?= 66.7
JOBS ?= 3

.PHONY: test lint ooc mutants

test: $(SIM)
	$(call coverage_mark,test) $(SIM) +seed=$(SEED) $(call coverage_file,test)

$(SIM): $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE --top-module rme_directory -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17" $(RTL) $(LIB) $(TB)

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_directory $(RTL) $(LIB)
	iverilog -g2005 -o $(BUILD)/lint.vvp -s rme_directory $(RTL) $(LIB)

# Out of context on the LFE5U-85F-8 (CABGA756)
ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(LIB); synth_ecp5 -nowidelut -top rme_directory -json directory.json; tee -o stat.txt stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json directory.json \
		--out-of-context --freq $(FREQ) --placer static --seed $(SEED) --report report_seed$(SEED).json \
		> pnr_seed$(SEED).log 2>&1
	grep -E "Max frequency|TRELLIS_(COMB|FF)|DP16KD" $(BUILD)/ooc/pnr_seed$(SEED).log | head -12

# Planted faults in copies of the RTL, each of which the testbench must catch (outside CI)
mutants:
	python3 $(ROOT)/tb/directory/mutants.py
