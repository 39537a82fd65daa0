# Core register block testbench

ROOT  ?= ../..
BUILD ?= $(ROOT)/build/registers
DUT   ?= $(ROOT)/rtl/rme_registers.v

include $(ROOT)/tb/coverage.mk

SOURCES = $(ROOT)/tb/registers/tb_rme_registers.sv $(DUT)

.PHONY: all test lint

all test: lint $(BUILD)/tb
	$(call coverage_mark,test) timeout 60 $(BUILD)/tb +verilator+seed+1 $(call coverage_file,test)

lint:
	verilator --lint-only -Wall --top-module rme_registers $(DUT)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -s rme_registers -o $(BUILD)/lint.vvp $(DUT)

$(BUILD)/tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 $(COVERAGE_FLAGS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_rme_registers \
	    -Mdir $(BUILD)/obj -o $(abspath $@) $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)
