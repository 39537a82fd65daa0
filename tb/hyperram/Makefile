# HyperRAM controller and PHY checks

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/hyperram

RTL := $(ROOT)/rtl/hyperram/rme_hyperram.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_training.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_sequencer.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_capture.v
LIB := $(ROOT)/rtl/lib/rme_async_fifo.v \
       $(ROOT)/rtl/lib/rme_sync_bit.v \
       $(ROOT)/rtl/lib/rme_pulse_sync.v \
       $(ROOT)/rtl/lib/rme_reset_sync.v \
       $(ROOT)/fpga/lib/rme_sram_2c.v
PHY := $(ROOT)/fpga/hyperram/rme_hyperram_phy.v
TB  := $(ROOT)/tb/hyperram/tb_hyperram.sv \
       $(ROOT)/tb/hyperram/hyperram_model.sv
PHY_TB := $(ROOT)/tb/hyperram/tb_hyperram_phy.v \
          $(ROOT)/tb/hyperram/ecp5_io_models.v

# Total capture delay and delay tap in ps, across the clock-to-data range
CASES ?= 21000:25 24000:25 27000:25 30000:25 33000:25 36000:25 39000:25 \
         26100:20 29300:20 32600:20 27400:30 31200:30 34800:30

# ECP5 cell models, read where Yosys installed them
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5

TB_WARNINGS := -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: all lint sim phy ooc clean

all test: lint sim phy

# Lint the silicon source and the PHY
lint:
	@echo "lint: verilator -Wall"
	verilator --lint-only -Wall --top-module rme_hyperram $(RTL) $(LIB)
	verilator --lint-only -Wall --top-module rme_hyperram_phy -Wno-fatal \
	    -I$(ECP5_CELLS) $(PHY) $(ECP5_CELLS)/cells_sim.v $(ECP5_CELLS)/cells_bb.v 2>&1 | \
	    grep -E "^%(Warning|Error)" | grep -v "$(ECP5_CELLS)" | grep -v "Exiting due to" | { ! grep .; }
	@echo "lint: iverilog -g2005"
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/lint_rtl.vvp -s rme_hyperram $(RTL) $(LIB)

$(BUILD)/obj_tb/tb_hyperram: $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -O2 +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_hyperram \
	    -Mdir $(BUILD)/obj_tb $(TB_WARNINGS) $(TB) $(RTL) $(LIB) -o tb_hyperram

# Run the controller testbench at every case, then the capture budget
sim: $(BUILD)/obj_tb/tb_hyperram
	@for case in $(CASES); do \
	    delay=$${case%:*}; tap=$${case#*:}; log=$(BUILD)/sim_$${delay}_$${tap}.log; \
	    echo "sim: capture delay $$delay ps, tap $$tap ps"; \
	    timeout 120 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap \
	        +seed=$$delay > $$log 2>&1; status=$$?; \
	    grep -E "ready after|overhead:|PASS|FAIL|check failed" $$log; \
	    if [ $$status -ne 0 ]; then echo "FAIL tb_hyperram at $$delay ps (exit $$status)"; exit 1; fi; \
	    grep -q "^PASS tb_hyperram" $$log || exit 1; \
	done
	python3 $(ROOT)/tb/hyperram/capture_budget.py

# Run the PHY testbench on behavioural I/O cells
phy:
	@echo "phy: PHY testbench with behavioural I/O cells"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_hyperram_phy.vvp $(PHY_TB) $(PHY)
	timeout 60 vvp -n $(BUILD)/tb_hyperram_phy.vvp > $(BUILD)/phy.log 2>&1; status=$$?; \
	    cat $(BUILD)/phy.log; [ $$status -eq 0 ] && grep -q "^PASS tb_hyperram_phy" $(BUILD)/phy.log

# Place and route, outside CI, about two minutes
ooc:
	sh $(ROOT)/tb/hyperram/ooc.sh $(BUILD)

clean:
	rm -rf $(BUILD)
