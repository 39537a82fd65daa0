# Spoil unit of the scheduler: testbench, planted faults and lint
ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/spoil
ROOT  := $(ROOT)
include $(ROOT)/tb/coverage.mk

RTL := $(ROOT)/rtl/scheduler/rme_scheduler_spoil.v
TB  := $(ROOT)/tb/spoil/tb_spoil.cpp
SIM := $(BUILD)/obj/Vrme_scheduler_spoil

# Scenarios that fail on a known design fault: run by test, reported as MISS, never as a pass.
# A known miss may fail only by a lost spoil or a lost status report.
KNOWN_MISS :=

empty :=
comma := ,

.PHONY: test lint mutants

test: $(SIM)
	$(call coverage_mark,test) timeout 60 $(SIM) +known_miss=$(subst $(empty) $(empty),$(comma),$(strip $(KNOWN_MISS))) $(call coverage_file,test)

$(SIM): $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -O2 $(COVERAGE_FLAGS) --top-module rme_scheduler_spoil -Mdir $(BUILD)/obj \
		-CFLAGS "-O2 -std=c++17" $(RTL) $(TB) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

# Planted faults, each of which the testbench must catch, outside CI
mutants:
	python3 $(ROOT)/tb/spoil/mutants.py --build $(BUILD)/mutants --known-miss "$(KNOWN_MISS)"

lint:
	verilator --lint-only -Wall --default-language 1364-2005 --top-module rme_scheduler_spoil $(RTL)
