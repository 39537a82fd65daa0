# RGMII MAC testbench, lint and out-of-context timing

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/ethernet
JOBS  ?= 3

include $(ROOT)/tb/coverage.mk

LIB_RTL := $(ROOT)/rtl/lib/rme_reset_handshake.v $(ROOT)/rtl/lib/rme_sync_bit.v $(ROOT)/rtl/lib/rme_reset_sync.v $(ROOT)/fpga/lib/rme_sram_2c.v
MAC_RTL := $(sort $(wildcard $(ROOT)/rtl/ethernet/*.v))
TB_SRC  := $(ROOT)/tb/ethernet/rme_eth_tb_pkg.sv $(ROOT)/tb/ethernet/rme_eth_phy_model.sv \
           $(ROOT)/tb/ethernet/rme_eth_mac_tb.sv $(ROOT)/tb/lib/tb_edge_check.sv

ECP5_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v

export TMPDIR := /tmp

.PHONY: test lint xcheck mutants ooc clean

SEEDS ?= 1 2

test: $(BUILD)/tb/Vrme_eth_mac_tb
	@for seed in $(SEEDS); do \
	    echo "rme_eth_mac_tb: seed $$seed"; \
	    $(call coverage_mark,seed_$$seed) $(BUILD)/tb/Vrme_eth_mac_tb +verilator+seed+$$seed +verilator+quiet $(call coverage_file,seed_$$seed) || exit 1; \
	done

$(BUILD)/tb/Vrme_eth_mac_tb: $(LIB_RTL) $(MAC_RTL) $(TB_SRC)
	mkdir -p $(BUILD)/tb
	verilator --binary --timing -O2 -j $(JOBS) $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style \
	    --top-module rme_eth_mac_tb -Mdir $(BUILD)/tb $(TB_SRC) $(LIB_RTL) $(MAC_RTL)

# Event counter with the late-resolving stand-in for rme_sync_bit, eth_rx resets
# under the closing request
SKEW_SRC   := $(ROOT)/tb/ethernet/rme_eth_event_counter_skew_tb.sv $(ROOT)/tb/lib/tb_edge_check.sv \
              $(ROOT)/tb/lib/rme_sync_bit_skew.sv $(ROOT)/rtl/lib/rme_reset_sync.v \
              $(ROOT)/rtl/ethernet/rme_eth_event_counter.v
SKEW_SEEDS ?= 1 2 3 4 5 6

.PHONY: event_counter_skew
test: event_counter_skew

$(BUILD)/counter_skew/tb: $(SKEW_SRC)
	mkdir -p $(BUILD)/counter_skew
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module rme_eth_event_counter_skew_tb \
	    -Mdir $(BUILD)/counter_skew -o tb $(SKEW_SRC) > $(BUILD)/counter_skew/build.log 2>&1 || (cat $(BUILD)/counter_skew/build.log; exit 1)

event_counter_skew: $(BUILD)/counter_skew/tb
	@for seed in $(SKEW_SEEDS); do \
	    echo "event_counter_skew: seed $$seed"; \
	    $(call coverage_mark,counter_skew_$$seed) $(BUILD)/counter_skew/tb +verilator+seed+$$seed +skew_seed=$$seed $(call coverage_file,counter_skew_$$seed) || exit 1; \
	done

mutants:
	BUILD=$(BUILD) $(ROOT)/tb/ethernet/run_mutants.sh

xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -DRME_SRAM_SCRAMBLE_IDLE -o $(BUILD)/xcheck.vvp $(ROOT)/tb/ethernet/rme_eth_mac_xcheck.v $(LIB_RTL) $(MAC_RTL)
	vvp -n $(BUILD)/xcheck.vvp

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -I$(ROOT)/rtl/ethernet -I$(ROOT)/rtl/lib -I$(ROOT)/fpga/lib \
	    --top-module rme_eth_mac $(ROOT)/rtl/ethernet/rme_eth_mac.v
	iverilog -g2005 -o $(BUILD)/lint.vvp $(LIB_RTL) $(MAC_RTL)
	verilator --lint-only -Wall -Wno-fatal --top-module rme_rgmii_phy \
	    $(ROOT)/fpga/ethernet/rme_rgmii_phy.v $(ECP5_CELLS) > $(BUILD)/lint_phy.log 2>&1
	! grep rme_rgmii_phy.v $(BUILD)/lint_phy.log
	iverilog -g2005 -o $(BUILD)/lint_phy.vvp -s rme_rgmii_phy $(ROOT)/fpga/ethernet/rme_rgmii_phy.v $(ECP5_CELLS)

OOC_SEEDS ?= 1 2 3 4

ooc: $(addprefix $(BUILD)/ooc/report_seed,$(addsuffix .json,$(OOC_SEEDS)))
	@for seed in $(OOC_SEEDS); do \
	    echo "seed $$seed:"; grep "Max frequency" $(BUILD)/ooc/pnr_seed$$seed.log | tail -3; \
	done

$(BUILD)/ooc/rme_eth_mac.json: $(LIB_RTL) $(MAC_RTL)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_verilog $(LIB_RTL) $(MAC_RTL); \
	    synth_ecp5 -nowidelut -top rme_eth_mac -json $@"

$(BUILD)/ooc/report_seed%.json: $(BUILD)/ooc/rme_eth_mac.json $(ROOT)/tb/ethernet/rme_eth_mac_ooc.sdc
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context \
	    --sdc $(ROOT)/tb/ethernet/rme_eth_mac_ooc.sdc --placer static --seed $* \
	    --report $@ -l $(BUILD)/ooc/pnr_seed$*.log -q

clean:
	rm -rf $(BUILD)/tb $(BUILD)/ooc $(BUILD)/mutants $(BUILD)/*.vvp $(BUILD)/*.log
