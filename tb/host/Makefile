# Host port testbench

ROOT  ?= ../..
BUILD ?= $(ROOT)/build/top/tb_host

include $(ROOT)/tb/coverage.mk

SOURCES = $(ROOT)/tb/host/tb_rme_host_port.sv \
          $(ROOT)/tb/lib/tb_edge_check.sv \
          $(ROOT)/tb/host/ft232h_model.sv \
          $(ROOT)/fpga/host/rme_host_port.v \
          $(ROOT)/fpga/host/rme_host_command.v \
          $(ROOT)/fpga/host/rme_host_bus_master.v \
          $(ROOT)/fpga/host/rme_ft232h_bridge.v \
          $(ROOT)/fpga/host/rme_host_queue.v \
          $(ROOT)/rtl/lib/rme_async_fifo.v \
          $(ROOT)/rtl/lib/rme_reset_handshake.v \
          $(ROOT)/rtl/lib/rme_sync_bit.v \
          $(ROOT)/rtl/lib/rme_reset_sync.v \
          $(ROOT)/fpga/lib/rme_sram_2c.v

VERILATOR_FLAGS = --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_host_port

.PHONY: all test

all test: $(BUILD)/tb
	$(call coverage_mark,host_port) $(BUILD)/tb +verilator+seed+3 $(call coverage_file,host_port)

$(BUILD)/tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) -o tb $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

TRACE_SOURCES = $(ROOT)/tb/host/tb_rme_trace_capture.sv \
                $(ROOT)/fpga/trace/rme_trace_capture.v \
                $(ROOT)/rtl/lib/rme_pulse_sync.v \
                $(ROOT)/rtl/lib/rme_reset_handshake.v \
                $(ROOT)/rtl/lib/rme_sync_bit.v \
                $(ROOT)/rtl/lib/rme_reset_sync.v \
                $(ROOT)/fpga/lib/rme_sram_2c.v

.PHONY: trace
all test: trace

$(BUILD)/trace/tb: $(TRACE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_trace_capture -Mdir $(dir $@) -o tb $(TRACE_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

trace: $(BUILD)/trace/tb
	$(call coverage_mark,trace_capture) $(BUILD)/trace/tb $(call coverage_file,trace_capture)

# One write of arm and force, arm and force held through a core reset, and a force ahead of the arm
ARM_FORCE_SOURCES = $(ROOT)/tb/host/tb_trace_arm_force.sv $(filter-out $(ROOT)/tb/host/tb_rme_trace_capture.sv,$(TRACE_SOURCES))

.PHONY: trace_arm_force
all test: trace_arm_force

$(BUILD)/trace_arm_force/tb: $(ARM_FORCE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_trace_arm_force -Mdir $(dir $@) -o tb $(ARM_FORCE_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

trace_arm_force: $(BUILD)/trace_arm_force/tb
	$(call coverage_mark,trace_arm_force) timeout 120 $(BUILD)/trace_arm_force/tb +verilator+seed+5 $(call coverage_file,trace_arm_force)

# Trace settings across usb resets, built with the late-resolving synchronizer in place of
# rme_sync_bit, so that a word taken as a value it never held can show; three seeds
SETTINGS_SOURCES = $(ROOT)/tb/host/tb_trace_settings_usb_reset.sv \
                   $(ROOT)/tb/lib/rme_sync_bit_skew.sv \
                   $(filter-out $(ROOT)/tb/host/tb_rme_trace_capture.sv $(ROOT)/rtl/lib/rme_sync_bit.v,$(TRACE_SOURCES))

.PHONY: trace_settings_usb_reset
all test: trace_settings_usb_reset

$(BUILD)/trace_settings/tb: $(SETTINGS_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style --top-module tb_trace_settings_usb_reset -Mdir $(dir $@) -o tb $(SETTINGS_SOURCES) > $(dir $@)/build.log 2>&1 || (cat $(dir $@)/build.log; exit 1)

trace_settings_usb_reset: $(BUILD)/trace_settings/tb
	@for seed in 1 2 3; do \
	    echo "trace_settings_usb_reset: skew seed $$seed"; \
	    $(call coverage_mark,trace_settings_$$seed) timeout 120 $(BUILD)/trace_settings/tb +verilator+seed+$$seed +skew_seed=$$seed \
	        $(call coverage_file,trace_settings_$$seed) || exit 1; \
	done
