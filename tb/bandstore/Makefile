# Band store and line sequencer: testbench, lint and out-of-context timing
ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/merge/bandstore
# fix ROOT before the include changes MAKEFILE_LIST
ROOT  := $(ROOT)
include $(ROOT)/tb/coverage.mk

RTL := $(ROOT)/rtl/bandstore/rme_band_store.v $(ROOT)/rtl/bandstore/rme_band_store_color.v \
       $(ROOT)/rtl/bandstore/rme_line_sequencer.v \
       $(ROOT)/rtl/bandstore/rme_line_side_port.v $(ROOT)/rtl/lib/rme_sync_bit.v
LIB := $(ROOT)/fpga/lib/rme_sram_1r1w.v
TB  := $(ROOT)/tb/bandstore/tb_sequencer_harness.v $(ROOT)/tb/bandstore/tb_line_sequencer.cpp
SIM := $(BUILD)/obj/Vtb_sequencer_harness

SEED ?= 1
FREQ ?= 66.7
JOBS ?= 3

.PHONY: test seeds lint mutants ooc compare

test: $(SIM)
	$(call coverage_mark,test) timeout 120 $(SIM) +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) $(call coverage_file,test)

seeds: $(SIM)
	for s in 2 3 4; do timeout 120 $(SIM) +seed=$$s +verilator+rand+reset+2 +verilator+seed+$$s | tail -1 || exit 1; done

$(SIM): $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -O2 --x-initial unique --top-module tb_sequencer_harness -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17" $(RTL) $(LIB) $(TB) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_line_sequencer $(RTL) $(LIB)
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_band_store $(RTL) $(LIB)
	iverilog -g2005 -o $(BUILD)/lint.vvp -s rme_line_sequencer -s rme_band_store $(RTL) $(LIB)

# Planted faults, each of which the testbench must catch
mutants:
	bash $(ROOT)/tb/bandstore/run_mutants.sh $(BUILD)/mutants

# Out of context on the LFE5U-85F-8 (CABGA756): the sequencer with the band store,
# each color's band store kept apart through synthesis as in the whole-design flow
ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log \
		-p "read_verilog $(RTL) $(LIB) $(ROOT)/tb/bandstore/ooc/rme_sequencer_ooc.v; setattr -mod -set keep_hierarchy 1 rme_band_store_color; synth_ecp5 -nowidelut -top rme_sequencer_ooc; setattr -mod -unset keep_hierarchy rme_band_store_color; flatten; write_json sequencer.json; tee -o stat.txt stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sequencer.json \
		--out-of-context --freq $(FREQ) --placer static --seed $(SEED) --report report_seed$(SEED).json \
		> pnr_seed$(SEED).log 2>&1
	grep -E "Max frequency|TRELLIS_(COMB|FF)|DP16KD|TRELLIS_RAMW" $(BUILD)/ooc/pnr_seed$(SEED).log | tail -8

# Cycle-for-cycle comparison with the band store of an earlier commit, taken from
# git, on random requests, then a proof that the line sequencer equals that commit's
# sequencer with each address register fanned out to every color; outside CI.
# DUT and DUT_SEQUENCER can name changed copies of the files.
REF    ?= 929aae4
DUT    ?= $(ROOT)/rtl/bandstore/rme_band_store.v $(ROOT)/rtl/bandstore/rme_band_store_color.v
DUT_SEQUENCER ?= $(ROOT)/rtl/bandstore/rme_line_sequencer.v
CYCLES ?= 50000
SEQUENCER_LIB := $(ROOT)/rtl/bandstore/rme_line_side_port.v $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB)

compare:
	mkdir -p $(BUILD)/compare
	git -C $(ROOT) show $(REF):rtl/bandstore/rme_band_store.v > $(BUILD)/compare/reference.v
	sed -i 's/^module rme_band_store /module rme_band_store_ref /' $(BUILD)/compare/reference.v
	grep -q "^module rme_band_store_ref " $(BUILD)/compare/reference.v
	iverilog -g2005 -o $(BUILD)/compare/compare.vvp -s tb_band_store_compare \
		$(ROOT)/tb/bandstore/equiv/tb_band_store_compare.v $(DUT) $(BUILD)/compare/reference.v $(LIB)
	for s in 1 2 3; do vvp -n $(BUILD)/compare/compare.vvp +seed=$$s +cycles=$(CYCLES) | tee $(BUILD)/compare/seed$$s.log; \
		grep -q "^PASS band store compare" $(BUILD)/compare/seed$$s.log || exit 1; done
	@echo "compare: line sequencer against $(REF) with array_lost and lost_wait low, yosys equiv_make, equiv_simple and equiv_induct"
	git -C $(ROOT) show $(REF):rtl/bandstore/rme_line_sequencer.v > $(BUILD)/compare/sequencer_source.v
	python3 $(ROOT)/tb/bandstore/equiv/sequencer_reference.py $(BUILD)/compare/sequencer_source.v \
		$(BUILD)/compare/sequencer_reference.v
	TMPDIR=/tmp timeout 1200 yosys -q -l $(BUILD)/compare/sequencer_equiv.log -p " \
		read_verilog -DSYNTHESIS $(BUILD)/compare/sequencer_reference.v $(SEQUENCER_LIB); \
		hierarchy -top rme_line_sequencer_ref; proc; flatten; memory; async2sync; opt_clean; \
		rename rme_line_sequencer_ref gold; design -stash gold; \
		read_verilog -DSYNTHESIS $(DUT_SEQUENCER) $(SEQUENCER_LIB); \
		hierarchy -top rme_line_sequencer; proc; flatten; memory; async2sync; \
		delete -port rme_line_sequencer/array_lost; connect -set array_lost 1'b0; \
		select -assert-count 1 w:lost_wait; connect -set lost_wait 4'b0000; opt_clean; \
		rename rme_line_sequencer gate; design -stash gate; \
		design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
		equiv_make gold gate equiv; hierarchy -top equiv; \
		equiv_simple -seq 5; equiv_induct; equiv_status -assert" > $(BUILD)/compare/sequencer_equiv.out 2>&1 || \
		{ grep -E "ERROR|unproven" $(BUILD)/compare/sequencer_equiv.out $(BUILD)/compare/sequencer_equiv.log | head; \
		  echo "FAIL compare: the line sequencer differs from $(REF), see $(BUILD)/compare/sequencer_equiv.log"; exit 1; }
	@for port in store_rd_addr store_wr_addr status_page_printing; do \
		grep -q "^Presumably equivalent wires: $${port}_gold .* -> $$port$$" $(BUILD)/compare/sequencer_equiv.log || \
		{ echo "FAIL compare: the $$port ports were not paired"; exit 1; }; done
	@grep -E "Found [0-9]+ .equiv cells|proven and" $(BUILD)/compare/sequencer_equiv.log | sed 's/^ */compare: /'
	@echo "PASS compare: band store and line sequencer equal to $(REF)"
