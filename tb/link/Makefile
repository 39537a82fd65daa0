# Head link side testbenches and out-of-context runs

ROOT  ?= ../..
BUILD ?= $(ROOT)/build/link
SEED  ?= 1

include $(ROOT)/tb/coverage.mk

RTL = $(ROOT)/rtl/link/rme_link_side.v \
      $(ROOT)/rtl/link/rme_link_packer.v \
      $(ROOT)/rtl/link/rme_link_fifo.v \
      $(ROOT)/rtl/link/rme_link_framer.v

LIB = $(ROOT)/fpga/lib/rme_sram_2c.v

TB_CPP = $(ROOT)/tb/link/tb_link_side.cpp $(ROOT)/tb/link/link_receiver.cpp

# The testbench is built once for each side (SIDE 1 right, 0 left), in its own folder
VERILATOR_FLAGS = --cc --exe --build -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal --top-module rme_link_side
side_flags = -GSIDE=$(1) -CFLAGS "-O2 -DLINK_SIDE=$(1) -I$(abspath $(ROOT)/tb/link)"

.PHONY: all test lint sim sim_lib sim_left sim_lib_left phy xcheck clock_lane ooc seeds mutants

all test: lint sim sim_lib sim_left sim_lib_left seeds phy xcheck clock_lane

lint:
	@echo "lint: verilator -Wall and iverilog -g2005"
	verilator --lint-only -Wall --top-module rme_link_side $(RTL) $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -s rme_link_side -o $(BUILD)/lint.vvp $(RTL) $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB)
	verilator --lint-only -Wall --top-module rme_link_phy $(ROOT)/fpga/link/rme_link_phy.v $(ROOT)/tb/link/ecp5/ODDRX2F.v $(ROOT)/tb/link/ecp5/OB.v
	iverilog -g2005 -Wall -s rme_link_phy -o $(BUILD)/lint_phy.vvp $(ROOT)/fpga/link/rme_link_phy.v $(ROOT)/tb/link/ecp5/ODDRX2F.v $(ROOT)/tb/link/ecp5/OB.v

# Synchronizers that resolve each bit a random clock late
$(BUILD)/jitter/Vrme_link_side: $(RTL) $(LIB) $(ROOT)/tb/link/jitter/rme_sync_bit.v $(TB_CPP) $(ROOT)/tb/link/link_receiver.h
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(call side_flags,1) -Mdir $(dir $@) $(RTL) $(LIB) $(ROOT)/tb/link/jitter/rme_sync_bit.v $(abspath $(TB_CPP)) > $(dir $@)build.log 2>&1 || (cat $(dir $@)build.log; false)

$(BUILD)/jitter_left/Vrme_link_side: $(RTL) $(LIB) $(ROOT)/tb/link/jitter/rme_sync_bit.v $(TB_CPP) $(ROOT)/tb/link/link_receiver.h
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(call side_flags,0) -Mdir $(dir $@) $(RTL) $(LIB) $(ROOT)/tb/link/jitter/rme_sync_bit.v $(abspath $(TB_CPP)) > $(dir $@)build.log 2>&1 || (cat $(dir $@)build.log; false)

# Library synchronizers as they are
$(BUILD)/lib/Vrme_link_side: $(RTL) $(LIB) $(ROOT)/rtl/lib/rme_sync_bit.v $(TB_CPP) $(ROOT)/tb/link/link_receiver.h
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(call side_flags,1) -Mdir $(dir $@) $(RTL) $(LIB) $(ROOT)/rtl/lib/rme_sync_bit.v $(abspath $(TB_CPP)) > $(dir $@)build.log 2>&1 || (cat $(dir $@)build.log; false)

$(BUILD)/lib_left/Vrme_link_side: $(RTL) $(LIB) $(ROOT)/rtl/lib/rme_sync_bit.v $(TB_CPP) $(ROOT)/tb/link/link_receiver.h
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(call side_flags,0) -Mdir $(dir $@) $(RTL) $(LIB) $(ROOT)/rtl/lib/rme_sync_bit.v $(abspath $(TB_CPP)) > $(dir $@)build.log 2>&1 || (cat $(dir $@)build.log; false)

sim: $(BUILD)/jitter/Vrme_link_side
	$(call coverage_mark,sim) timeout 120 $< +seed=$(SEED) +verilator+seed+$(SEED) $(call coverage_file,sim)

sim_lib: $(BUILD)/lib/Vrme_link_side
	$(call coverage_mark,sim_lib) timeout 120 $< +seed=$(SEED) $(call coverage_file,sim_lib)

sim_left: $(BUILD)/jitter_left/Vrme_link_side
	$(call coverage_mark,sim_left) timeout 120 $< +seed=$(SEED) +verilator+seed+$(SEED) $(call coverage_file,sim_left)

sim_lib_left: $(BUILD)/lib_left/Vrme_link_side
	$(call coverage_mark,sim_lib_left) timeout 120 $< +seed=$(SEED) $(call coverage_file,sim_lib_left)

# Both sides on eight more seeds; every run is made, and any that fails or
# times out fails the target
SIDE_SEEDS = 2 3 4 5 6 7 8 9

seeds: $(BUILD)/jitter/Vrme_link_side $(BUILD)/jitter_left/Vrme_link_side
	@failed=0; for side in jitter jitter_left; do for s in $(SIDE_SEEDS); do \
	    log=$(BUILD)/$${side}_seed_$$s.log; \
	    $(call coverage_mark,$${side}_seed_$$s) timeout 120 $(BUILD)/$$side/Vrme_link_side +seed=$$s +verilator+seed+$$s \
	        $(call coverage_file,$${side}_seed_$$s) > $$log 2>&1 || failed=1; \
	    echo "seeds: $$side seed $$s: $$(tail -1 $$log)"; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL seeds: see $(BUILD)/*_seed_*.log"; exit 1; fi; \
	echo "PASS seeds: $(words $(SIDE_SEEDS)) seeds on each side"

# Out-of-context timing on the LFE5U-85F-8, CABGA756
OOC      = $(BUILD)/ooc
OOC_RTL  = $(abspath $(RTL) $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB))
OOC_TOP  = $(abspath $(ROOT)/tb/link/ooc/rme_link_ooc_top.v $(ROOT)/fpga/link/rme_link_phy.v)
PNR      = nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
OOC_DIR  = $(abspath $(ROOT)/tb/link/ooc)
SEEDS    = 1 2 3 4

$(OOC)/side.json: $(RTL) $(LIB)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_side.log -p "read_verilog $(OOC_RTL); synth_ecp5 -nowidelut -top rme_link_side -json $@; stat"

$(OOC)/phy.json: $(RTL) $(LIB) $(ROOT)/tb/link/ooc/rme_link_ooc_top.v $(ROOT)/fpga/link/rme_link_phy.v
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_phy.log -p "read_verilog $(OOC_TOP) $(OOC_RTL); synth_ecp5 -nowidelut -top rme_link_ooc_top -json $@; stat"

# Side alone, out of context, one run per seed
ooc_side_%: $(OOC)/side.json
	$(PNR) --json $< --out-of-context --pre-pack $(OOC_DIR)/clocks_side.py --seed $* \
	    --report $(OOC)/side_$*.json > $(OOC)/side_$*.log 2>&1; echo "side seed $*: exit $$?"

# Side with serializers, PLL, ECLKSYNCB and CLKDIVF; the pads are pinned and
# the core-side ports placed freely
ooc_phy_%: $(OOC)/phy.json
	$(PNR) --json $< --lpf $(OOC_DIR)/phy_pins.lpf --lpf-allow-unconstrained --pre-pack $(OOC_DIR)/clocks_phy.py \
	    --seed $* --report $(OOC)/phy_$*.json > $(OOC)/phy_$*.log 2>&1; echo "phy seed $*: exit $$?"

# The same out of context, which nextpnr cannot route: kept to show why
ooc_phy_context: $(OOC)/phy.json
	-$(PNR) --json $< --out-of-context --lpf $(OOC_DIR)/phy_pins.lpf --lpf-allow-unconstrained \
	    --pre-pack $(OOC_DIR)/clocks_phy.py --seed 1 --report $(OOC)/phy_ooc_1.json > $(OOC)/phy_ooc_1.log 2>&1; \
	    echo "phy out of context: exit $$?"; grep -h "^ERROR\|Assertion" $(OOC)/phy_ooc_1.log | head -3

ooc: $(addprefix ooc_side_,$(SEEDS)) $(addprefix ooc_phy_,$(SEEDS))
	python3 $(OOC_DIR)/summary.py $(OOC) $(SEEDS)

# Run an Icarus testbench, which needs its PASS line because vvp exits with 0
# after $finish(1)
define run_vvp
	timeout $(2) vvp -n $(BUILD)/$(1).vvp > $(BUILD)/$(1).log 2>&1; status=$$?; \
	    cat $(BUILD)/$(1).log; [ $$status -eq 0 ] && grep -q "^PASS $(1)" $(BUILD)/$(1).log
endef

# Serializer wiring with behavioural primitives
PHY_MODELS = $(addprefix $(ROOT)/tb/link/ecp5/,ODDRX2F.v ECLKSYNCB.v CLKDIVF.v OB.v)

phy:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_link_phy.vvp -s tb_link_phy $(ROOT)/tb/link/tb_link_phy.v $(ROOT)/fpga/link/rme_link_phy.v $(PHY_MODELS)
	$(call run_vvp,tb_link_phy,60)

# Forwarded clock lane across register resets, with the reset controller
RESET_RTL = $(addprefix $(ROOT)/fpga/reset/,rme_reset_controller.v rme_ddr_clock_sync.v) \
            $(addprefix $(ROOT)/rtl/lib/,rme_pulse_sync.v rme_reset_handshake.v rme_reset_sync.v)

clock_lane:
	mkdir -p $(BUILD)
	iverilog -g2012 -DRME_SRAM_SCRAMBLE_IDLE -o $(BUILD)/tb_link_clock_lane.vvp -s tb_link_clock_lane $(ROOT)/tb/link/tb_link_clock_lane.v \
	    $(RESET_RTL) $(RTL) $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB) $(ROOT)/fpga/link/rme_link_phy.v $(PHY_MODELS)
	$(call run_vvp,tb_link_clock_lane,120)

# Four-state run in Icarus with the library synchronizer
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -DRME_SRAM_SCRAMBLE_IDLE -o $(BUILD)/tb_link_side_x.vvp -s tb_link_side_x $(ROOT)/tb/link/tb_link_side_x.v $(RTL) $(ROOT)/rtl/lib/rme_sync_bit.v $(LIB)
	$(call run_vvp,tb_link_side_x,60)

# Planted faults that tb_link_side must catch, about three minutes
mutants:
	MUTANTS_BUILD=$(abspath $(BUILD))/mutants python3 $(ROOT)/tb/link/mutants.py
