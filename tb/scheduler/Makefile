# Page scheduler, walker and band fetcher: testbench, lint and out-of-context timing
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/scheduler
include $(ROOT)/tb/coverage.mk

RTL := $(addprefix $(ROOT)/rtl/scheduler/, \
	rme_scheduler_crc32.v rme_scheduler_port_mux.v rme_scheduler_admission.v \
	rme_scheduler_walker.v rme_scheduler_fetcher.v rme_scheduler_spoil.v rme_scheduler_finish.v rme_scheduler.v)
LIB   := $(ROOT)/fpga/lib/rme_sram_1r1w.v
TB    := $(ROOT)/tb/scheduler/tb_rme_scheduler.cpp
MODEL := $(wildcard $(ROOT)/model/src/*.cpp) $(ROOT)/model/tools/cases.cpp
SIM   := $(BUILD)/obj/Vrme_scheduler

FREQ ?= 66.7
SEED ?= 1
JOBS ?= 3

.PHONY: test lint ooc trace mutants

test: $(SIM)
	$(call coverage_mark,test) $(SIM) $(call coverage_file,test)

# The retry interval is cut to 3,000 cycles so the timed retry runs in the test.
$(SIM): $(RTL) $(LIB) $(TB) $(MODEL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE --top-module rme_scheduler -GRETRY_CYCLES="17'd3000" -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/tools" $(RTL) $(LIB) $(TB) $(MODEL)

# Each half of the fetcher's header wait removed in turn, outside CI
mutants:
	python3 $(ROOT)/tb/scheduler/mutants.py --build $(BUILD)/mutants

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_scheduler $(RTL) $(LIB)
	iverilog -g2005 -o $(BUILD)/lint.vvp -s rme_scheduler $(RTL) $(LIB)

# Out of context on the LFE5U-85F-8 (CABGA756)
ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(LIB); synth_ecp5 -nowidelut -top rme_scheduler -json scheduler.json; tee -o stat.txt stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json scheduler.json \
		--out-of-context --freq $(FREQ) --placer static --seed $(SEED) --report report_seed$(SEED).json \
		> pnr_seed$(SEED).log 2>&1
	grep -E "Max frequency|Device utilisation|TRELLIS_(SLICE|COMB|FF)|DP16KD|TRELLIS_RAMW" \
		$(BUILD)/ooc/pnr_seed$(SEED).log | head -20

# Traced build for debugging: make trace CASE=name, then open build/scheduler/trace.vcd
TRACE_SIM := $(BUILD)/trace/Vrme_scheduler
CASE ?= short

trace: $(RTL) $(LIB) $(TB) $(MODEL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 +define+RME_SRAM_SCRAMBLE_IDLE --trace --top-module rme_scheduler -GRETRY_CYCLES="17'd3000" \
		-Mdir $(BUILD)/trace -CFLAGS "-O1 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/tools" \
		$(RTL) $(LIB) $(TB) $(MODEL)
	$(TRACE_SIM) +case=$(CASE) +keep +vcd=$(BUILD)/trace.vcd $(TRACE_ARGS)
