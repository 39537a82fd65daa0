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
