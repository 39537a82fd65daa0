# Whole-design four-state run in Icarus

SHELL := /bin/bash

ROOT  ?= ../..
BUILD ?= $(ROOT)/build/xprop

TB     = $(addprefix $(ROOT)/tb/xprop/,tb_rme_top_x.v link_frames.v hyperram_pins.v ecp5_clock_models.v) \
         $(ROOT)/tb/hyperram/ecp5_io_models.v
DESIGN = $(sort $(shell find $(ROOT)/fpga $(ROOT)/rtl -name '*.v'))

# Case whose download frames are sent and whose link frames are compared
CASE  ?= $(ROOT)/tests/cases/short
FILES  = +frames=$(CASE)/frames.bin +image=$(CASE)/hyperram.bin +lines=$(CASE)/lines.bin

# HyperRAM DQ and RWDS released this many ns after CS# rises, in every run
RELEASE_NS ?= 0

# Time limit of one run in seconds, about three times the run on one core
LIMIT ?= 900

.PHONY: all test xprop mutant bad_input bad_object bad_lines early_release

# The run, then a census of the values still unknown at its end, which reports and
# does not judge
all test xprop: $(BUILD)/tb_rme_top_x.vvp
	@echo "xprop: vvp tb_rme_top_x, limit $(LIMIT) s"
	@rm -f $(BUILD)/snapshot.vcd
	@set -o pipefail; timeout $(LIMIT) vvp -n $< $(FILES) +release_ns=$(RELEASE_NS) +snapshot=$(BUILD)/snapshot.vcd 2>&1 | \
	    tee $(BUILD)/tb_rme_top_x.log; status=$$?; \
	    if [ $$status -eq 124 ]; then echo "FAIL tb_rme_top_x: wall-clock time-out"; exit 1; fi; \
	    [ $$status -eq 0 ] && grep -qE "^(PASS|MISS) tb_rme_top_x" $(BUILD)/tb_rme_top_x.log || \
	        { grep -q "^FAIL" $(BUILD)/tb_rme_top_x.log || echo "FAIL tb_rme_top_x: no result line"; false; }
	@python3 $(ROOT)/tb/xprop/unknown_census.py $(BUILD)/snapshot.vcd

$(BUILD)/tb_rme_top_x.vvp: $(TB) $(DESIGN)
	@echo "xprop: iverilog -g2012 rme_top with the cell and device models"
	@mkdir -p $(BUILD)
	@iverilog -g2012 -o $@ -s tb_rme_top_x $(TB) $(DESIGN) > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; false; }

# The same run with the reset of print_enable taken out of a copy of the register
# block, which must fail and name print_enable
MUTANT = $(BUILD)/mutant

mutant:
	@echo "xprop mutant: rme_registers.v without the reset of print_enable, in $(MUTANT)"
	@mkdir -p $(MUTANT)
	@sed '/if (rst) begin/,/end else begin/{/print_enable *<= 1.b1;/d}' $(ROOT)/rtl/rme_registers.v > $(MUTANT)/rme_registers.v
	@if [ "$$(diff $(ROOT)/rtl/rme_registers.v $(MUTANT)/rme_registers.v | grep -c '^[<>]')" -ne 1 ]; then \
	    echo "FAIL xprop mutant: not exactly the reset line of print_enable removed"; exit 1; fi
	@iverilog -g2012 -o $(MUTANT)/tb_rme_top_x.vvp -s tb_rme_top_x $(TB) \
	    $(filter-out %/rtl/rme_registers.v,$(DESIGN)) $(MUTANT)/rme_registers.v > $(MUTANT)/build.log 2>&1 || \
	    { cat $(MUTANT)/build.log; false; }
	@timeout $(LIMIT) vvp -n $(MUTANT)/tb_rme_top_x.vvp $(FILES) +release_ns=$(RELEASE_NS) 2>&1 | tee $(MUTANT)/tb_rme_top_x.log; \
	    if grep -q "^FAIL tb_rme_top_x: [0-9]* signals unknown" $(MUTANT)/tb_rme_top_x.log && \
	       grep -q "error: .*print_enable unknown" $(MUTANT)/tb_rme_top_x.log; then \
	        echo "PASS xprop mutant: print_enable without its reset is caught"; \
	    else echo "FAIL xprop mutant: print_enable without its reset is not caught"; exit 1; fi

# The same run with RX_CTL unknown at every rising RXC edge of the object data frame,
# which must fail and name eth_rx_dv
bad_input: $(BUILD)/tb_rme_top_x.vvp
	@echo "xprop bad input: RX_CTL unknown through one received frame"
	@timeout $(LIMIT) vvp -n $< $(FILES) +release_ns=$(RELEASE_NS) +bad_rx_ctl > $(BUILD)/bad_input.log 2>&1; \
	    grep -v "us simulated" $(BUILD)/bad_input.log; \
	    if grep -q "^FAIL tb_rme_top_x: [0-9]* signals unknown" $(BUILD)/bad_input.log && \
	       grep -q "error: .*eth_rx_dv unknown" $(BUILD)/bad_input.log; then \
	        echo "PASS xprop bad input: RX_CTL unknown is caught"; \
	    else echo "FAIL xprop bad input: RX_CTL unknown is not caught"; exit 1; fi

# The same with one byte of an object made unknown in the HyperRAM after the
# download, which must fail on an unknown signal
POISON ?= 4000

bad_object: $(BUILD)/tb_rme_top_x.vvp
	@echo "xprop bad object: HyperRAM byte $(POISON) made unknown"
	@timeout $(LIMIT) vvp -n $< $(FILES) +release_ns=$(RELEASE_NS) +poison=$(POISON) > $(BUILD)/bad_object.log 2>&1; \
	    grep -v "us simulated" $(BUILD)/bad_object.log; \
	    if grep -q "^FAIL tb_rme_top_x: [0-9]* signals unknown" $(BUILD)/bad_object.log; then \
	        echo "PASS xprop bad object: the unknown object byte is caught"; \
	    else echo "FAIL xprop bad object: the unknown object byte is not caught"; exit 1; fi

# The same against a copy of lines.bin with one payload byte of the first left
# line changed, which must fail on that line
bad_lines: $(BUILD)/tb_rme_top_x.vvp
	@echo "xprop bad lines: one payload byte of line 0 changed in a copy of lines.bin"
	@python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[236] ^= 0x01; open(sys.argv[2], "wb").write(d)' \
	    $(CASE)/lines.bin $(BUILD)/bad_lines.bin
	@timeout $(LIMIT) vvp -n $< +frames=$(CASE)/frames.bin +image=$(CASE)/hyperram.bin +lines=$(BUILD)/bad_lines.bin +release_ns=$(RELEASE_NS) \
	    > $(BUILD)/bad_lines.log 2>&1; \
	    grep -v "us simulated" $(BUILD)/bad_lines.log; \
	    if grep -q "^FAIL tb_rme_top_x" $(BUILD)/bad_lines.log && \
	       grep -q "error: link left line frame 1 (page 1 line 0) differs from the model in 1 words" $(BUILD)/bad_lines.log; then \
	        echo "PASS xprop bad lines: the changed line is caught"; \
	    else echo "FAIL xprop bad lines: the changed line is not caught"; exit 1; fi

# The main run with the release at CS# rise stated, which must pass
early_release:
	@echo "xprop early release: the main run with HyperRAM DQ and RWDS released at CS# rise"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test RELEASE_NS=0
	@grep -q "HyperRAM model: DQ and RWDS released 0.00 ns after CS# rises" $(BUILD)/tb_rme_top_x.log || \
	    { echo "FAIL xprop early release: the run did not release the bus at CS# rise"; exit 1; }
	@echo "PASS xprop early release"
