# Library testbenches

ROOT  ?= ../..
BUILD ?= $(ROOT)/build/top/tb_lib

include $(ROOT)/tb/coverage.mk

FIFO_SOURCES = $(ROOT)/tb/lib/tb_rme_async_fifo.sv \
               $(ROOT)/rtl/lib/rme_async_fifo.v \
               $(ROOT)/rtl/lib/rme_reset_handshake.v \
               $(ROOT)/rtl/lib/rme_sync_bit.v \
               $(ROOT)/rtl/lib/rme_reset_sync.v \
               $(ROOT)/fpga/lib/rme_sram_2c.v

VERILATOR_FLAGS = --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_async_fifo

.PHONY: all test fifo_small fifo_large

all test: fifo_small fifo_large

$(BUILD)/fifo_a%/tb: $(FIFO_SOURCES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -GADDR_WIDTH=$* -Mdir $(dir $@) -o tb $(FIFO_SOURCES) > $(dir $@)/build.log 2>&1

fifo_small: $(BUILD)/fifo_a4/tb
	$(call coverage_mark,fifo_small) $(BUILD)/fifo_a4/tb +verilator+seed+1 $(call coverage_file,fifo_small)

fifo_large: $(BUILD)/fifo_a9/tb
	$(call coverage_mark,fifo_large) $(BUILD)/fifo_a9/tb +verilator+seed+7 $(call coverage_file,fifo_large)

# Resets of one side asserted between the other side's clock edges
CROSS_SOURCES = $(ROOT)/tb/lib/tb_rme_async_fifo_reset.sv \
                $(ROOT)/tb/lib/tb_edge_check.sv \
                $(ROOT)/rtl/lib/rme_async_fifo.v \
                $(ROOT)/rtl/lib/rme_reset_handshake.v \
                $(ROOT)/rtl/lib/rme_sync_bit.v \
                $(ROOT)/rtl/lib/rme_reset_sync.v \
                $(ROOT)/fpga/lib/rme_sram_2c.v

.PHONY: fifo_reset_edges
all test: fifo_reset_edges

$(BUILD)/fifo_reset/tb: $(CROSS_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_async_fifo_reset -Mdir $(dir $@) -o tb $(CROSS_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

fifo_reset_edges: $(BUILD)/fifo_reset/tb
	$(call coverage_mark,fifo_reset_edges) $(BUILD)/fifo_reset/tb +verilator+seed+3 $(call coverage_file,fifo_reset_edges)

RESET_SOURCES = $(ROOT)/tb/lib/tb_rme_reset_controller.sv \
                $(ROOT)/fpga/reset/rme_reset_controller.v \
                $(ROOT)/fpga/reset/rme_ddr_clock_sync.v \
                $(ROOT)/fpga/reset/rme_clock_monitor.v \
                $(ROOT)/rtl/lib/rme_pulse_sync.v \
                $(ROOT)/rtl/lib/rme_reset_handshake.v \
                $(ROOT)/rtl/lib/rme_sync_bit.v \
                $(ROOT)/rtl/lib/rme_reset_sync.v

.PHONY: reset_controller
all test: reset_controller

$(BUILD)/reset/tb: $(RESET_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_reset_controller -Mdir $(dir $@) -o tb $(RESET_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

reset_controller: $(BUILD)/reset/tb
	$(call coverage_mark,reset_controller) $(BUILD)/reset/tb $(call coverage_file,reset_controller)

PULSE_SOURCES = $(ROOT)/tb/lib/tb_rme_pulse_sync.sv \
                $(ROOT)/tb/lib/tb_edge_check.sv \
                $(ROOT)/rtl/lib/rme_pulse_sync.v \
                $(ROOT)/rtl/lib/rme_reset_handshake.v \
                $(ROOT)/rtl/lib/rme_sync_bit.v \
                $(ROOT)/rtl/lib/rme_reset_sync.v

.PHONY: pulse_sync
all test: pulse_sync

$(BUILD)/pulse/tb: $(PULSE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_pulse_sync -Mdir $(dir $@) -o tb $(PULSE_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

pulse_sync: $(BUILD)/pulse/tb
	$(call coverage_mark,pulse_sync) $(BUILD)/pulse/tb $(call coverage_file,pulse_sync)

# Pulse synchronizer with the late-resolving stand-in for rme_sync_bit, at the clock
# pairs of its users (usb to ref, usb to core, hyperram to core)
SKEW_PULSE_SOURCES = $(ROOT)/tb/lib/tb_rme_pulse_sync_skew.sv \
                     $(ROOT)/tb/lib/rme_sync_bit_skew.sv \
                     $(ROOT)/rtl/lib/rme_pulse_sync.v \
                     $(ROOT)/rtl/lib/rme_reset_handshake.v \
                     $(ROOT)/rtl/lib/rme_reset_sync.v

SKEW_PAIRS ?= 8334:20000 8334:10000 5000:10000
SKEW_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: pulse_sync_skew
all test: pulse_sync_skew

$(BUILD)/pulse_skew/tb: $(SKEW_PULSE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_pulse_sync_skew -Mdir $(dir $@) -o tb $(SKEW_PULSE_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

pulse_sync_skew: $(BUILD)/pulse_skew/tb
	@for pair in $(SKEW_PAIRS); do \
	    for seed in $(SKEW_SEEDS); do \
	        echo "pulse_sync_skew: half periods $$pair ps, seed $$seed"; \
	        $(call coverage_mark,pulse_sync_skew_$${pair%:*}_$${pair#*:}_$$seed) $(BUILD)/pulse_skew/tb +verilator+seed+$$seed +skew_seed=$$seed \
	            +src_half_ps=$${pair%:*} +dst_half_ps=$${pair#*:} $(call coverage_file,pulse_sync_skew_$${pair%:*}_$${pair#*:}_$$seed) || exit 1; \
	    done; \
	done

# Proof that every copy of the reset synchronizer's last stage asserts and releases
# in the same cycle as the single synchronizer of an earlier commit, taken from git;
# outside CI. DUT can name a changed copy of rme_reset_sync.v.
REF ?= 929aae4
DUT ?= $(ROOT)/rtl/lib/rme_reset_sync.v
EQUIV = $(abspath $(BUILD))/reset_equiv

.PHONY: reset_equiv
reset_equiv:
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)
	git -C $(ROOT) show $(REF):rtl/lib/rme_reset_sync.v > $(EQUIV)/reference.v
	sed -i 's/^module rme_reset_sync /module rme_reset_sync_ref /' $(EQUIV)/reference.v
	grep -q "^module rme_reset_sync_ref " $(EQUIV)/reference.v
	cp $(DUT) $(EQUIV)/rme_reset_sync.v
	cp $(ROOT)/tb/lib/equiv/tb_reset_sync_equiv.sv $(EQUIV)/
	printf '%s\n' "[options]" "mode prove" "depth 8" "" "[engines]" "smtbmc yices" "" \
	    "[script]" "read -formal reference.v rme_reset_sync.v tb_reset_sync_equiv.sv" \
	    "prep -top tb_reset_sync_equiv" "" \
	    "[files]" "$(EQUIV)/reference.v" "$(EQUIV)/rme_reset_sync.v" "$(EQUIV)/tb_reset_sync_equiv.sv" \
	    > $(EQUIV)/reset_sync.sby
	@echo "reset_equiv: sby prove, six copies against rme_reset_sync of $(REF)"
	cd $(EQUIV) && timeout 600 sby -f reset_sync.sby > sby.out 2>&1; status=$$?; \
	    grep -E "summary|DONE|Assert failed|returned" sby.out | sed 's/^/reset_equiv: /'; \
	    if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" sby.out; then \
	        echo "FAIL reset_equiv: the copies differ from $(REF) or the proof did not finish, see $(EQUIV)/sby.out"; exit 1; fi
	@echo "PASS reset_equiv: every copy asserts and releases with the reset synchronizer of $(REF)"
