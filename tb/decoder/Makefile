# Tile decoder lane: testbench, lint and out-of-context timing
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/decoder
include $(ROOT)/tb/coverage.mk

RTL := $(addprefix $(ROOT)/rtl/decoder/, \
	rme_decoder_code_buffer.v rme_decoder_byte_window.v rme_decoder_crc8.v \
	rme_decoder_token.v rme_decoder_tile_buffer.v rme_decoder_mask_expander.v \
	rme_decoder_output.v rme_decoder_lane.v)
LIB   := $(ROOT)/fpga/lib/rme_sram_1r1w.v
TB    := $(ROOT)/tb/decoder/tb_rme_decoder_lane.cpp $(ROOT)/tb/decoder/merge_model.h
PROBE := $(ROOT)/tb/decoder/buffer_probe.vlt
MODEL := $(wildcard $(ROOT)/model/src/*.cpp)
SIM   := $(BUILD)/obj/Vrme_decoder_lane

FREQ ?= 66.7
SEED ?= 1
JOBS ?= 3

.PHONY: test lint known-issues ooc trace mutants formal merge-ready

test: $(SIM) merge-ready
	$(call coverage_mark,test) $(SIM) $(call coverage_file,test)

known-issues: $(SIM)
	$(SIM) +case=input_bound

$(SIM): $(RTL) $(LIB) $(TB) $(PROBE) $(MODEL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE --top-module rme_decoder_lane -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" $(PROBE) $(RTL) $(LIB) $(filter %.cpp,$(TB)) $(MODEL)

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_decoder_lane $(RTL) $(LIB)
	iverilog -g2005 -o $(BUILD)/lint.vvp -s rme_decoder_lane $(RTL) $(LIB)

# Out of context on the LFE5U-85F-8 (CABGA756), one lane
ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(LIB); synth_ecp5 -nowidelut -top rme_decoder_lane -json lane.json; tee -o stat.txt stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json lane.json \
		--out-of-context --freq $(FREQ) --placer static --seed $(SEED) --report report_seed$(SEED).json \
		> pnr_seed$(SEED).log 2>&1
	grep -E "Max frequency|Device utilisation|TRELLIS_(SLICE|COMB|FF)|DP16KD|TRELLIS_RAMW" \
		$(BUILD)/ooc/pnr_seed$(SEED).log | head -20

# Traced build for debugging: make trace CASE=name, then open build/decoder/trace.vcd
TRACE_SIM := $(BUILD)/trace/Vrme_decoder_lane
CASE ?= tokens

trace: $(RTL) $(LIB) $(TB) $(PROBE) $(MODEL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 +define+RME_SRAM_SCRAMBLE_IDLE --trace --top-module rme_decoder_lane -Mdir $(BUILD)/trace \
		-CFLAGS "-O1 -std=c++17 -I$(ROOT)/model/include" $(PROBE) $(RTL) $(LIB) $(filter %.cpp,$(TB)) $(MODEL)
	$(TRACE_SIM) +case=$(CASE) +vcd=$(BUILD)/trace.vcd

# Planted faults in copies of the RTL, each of which the testbench must catch (outside CI)
mutants:
	python3 $(ROOT)/tb/decoder/mutants.py

# Proof that no failed CRC ends a cleared color, 15 to 25 s, in make ci. TOKEN can
# name a changed copy of the token decoder.
TOKEN  ?= $(ROOT)/rtl/decoder/rme_decoder_token.v
FORMAL := $(BUILD)/formal

formal:
	@for tool in sby yosys-abc yices-smt2; do command -v $$tool > /dev/null || \
	    { echo "FAIL formal: $$tool is not installed"; exit 1; }; done
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)
	cp $(ROOT)/rtl/decoder/rme_decoder_crc8.v $(ROOT)/tb/decoder/formal/tb_token_clear.sv \
	    $(ROOT)/tb/decoder/formal/token_clear.sby $(FORMAL)/
	cp $(TOKEN) $(FORMAL)/rme_decoder_token.v
	@echo "formal: sby prove (abc pdr) and cover of the token decoder's cleared colors"
	@cd $(FORMAL) && timeout 300 sby -f token_clear.sby > sby.out 2>&1; status=$$?; \
	    grep -E "Assert failed|Unreached|summary: engine|DONE" sby.out | sed 's/^SBY [0-9:]* /formal: /'; \
	    if [ $$status -ne 0 ] || ! grep -q "\[token_clear_prove\] DONE (PASS" sby.out || \
	        ! grep -q "\[token_clear_cover\] DONE (PASS" sby.out; then \
	        echo "FAIL formal: a cleared color can be cut short, or the proof did not finish, see $(FORMAL)/sby.out"; exit 1; fi
	@echo "PASS formal: no failed CRC ends a cleared color"

# The testbench's model of merge_ready against the merge pipeline itself, on random
# runs and band ends, a few seconds, in test. PIPELINE can name a changed copy.
PIPELINE  ?= $(ROOT)/rtl/merge/rme_merge_pipeline.v
MERGE_SIM := $(BUILD)/merge_ready/Vrme_merge_pipeline

$(MERGE_SIM): $(PIPELINE) $(ROOT)/tb/decoder/merge_ready_check.cpp $(ROOT)/tb/decoder/merge_model.h
	mkdir -p $(BUILD)/merge_ready
	verilator --cc --exe --build -j $(JOBS) --top-module rme_merge_pipeline -Mdir $(BUILD)/merge_ready \
		-CFLAGS "-O2 -std=c++17" $(PIPELINE) $(ROOT)/tb/decoder/merge_ready_check.cpp > $(BUILD)/merge_ready/build.log 2>&1 || \
		{ tail -20 $(BUILD)/merge_ready/build.log; exit 1; }

merge-ready: $(MERGE_SIM)
	$(MERGE_SIM) +cycles=200000
