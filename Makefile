# zelkova-rme build and test

OUT ?= build
export TMPDIR := /tmp

RTL_SOURCES  := $(sort $(shell find rtl -name '*.v'))
FPGA_SOURCES := $(sort $(shell find fpga -name '*.v'))
UNIT_BENCHES := lib host link ethernet hyperram decoder merge bandstore scheduler directory download registers

.PHONY: ci lint model-test unit-tests top-tb pins synth pack planted-bugs model full cases

# Test command of CI
ci: lint pins model-test unit-tests top-tb synth pack planted-bugs
	@echo "PASS ci"

lint:
	@echo "lint: every RTL and wrapper file under verilator -Wall, the prototype core under iverilog"
	@mkdir -p $(OUT)/lint
	python3 scripts/lint_top.py --build $(OUT)/lint
	iverilog -g2005 -Wall -s rme_prototype -o $(OUT)/lint/prototype.vvp $(RTL_SOURCES) \
	    $(filter-out fpga/rme_top.v fpga/hyperram/% fpga/ethernet/% fpga/link/%,$(FPGA_SOURCES))

pins:
	python3 scripts/check_pins.py

model-test:
	@mkdir -p $(OUT)/model
	cmake -S model -B $(OUT)/model -DCMAKE_BUILD_TYPE=Release > $(OUT)/model/cmake.log
	cmake --build $(OUT)/model -j 8
	cd $(OUT)/model && ctest -j 8 --output-on-failure

unit-tests:
	@for bench in $(UNIT_BENCHES); do \
	    if [ ! -f tb/$$bench/Makefile ]; then echo "FAIL unit-tests: tb/$$bench/Makefile is missing"; exit 1; fi; \
	    echo "unit-tests: tb/$$bench"; \
	    $(MAKE) --no-print-directory -C tb/$$bench test || exit 1; \
	done

top-tb:
	$(MAKE) --no-print-directory -j1 -C tb/top CI_JOBS=6 ci

# Whole design for the LFE5U-85F, packed for the CABGA756 package
synth: $(OUT)/flow/rme_top.json

$(OUT)/flow/rme_top.json: $(RTL_SOURCES) $(FPGA_SOURCES) fpga/flow/synth.tcl
	@mkdir -p $(OUT)/flow
	FLOW_BUILD=$(OUT)/flow yosys -q -l $(OUT)/flow/synth.log -c fpga/flow/synth.tcl
	python3 scripts/flow_report.py synth $(OUT)/flow/synth.log

pack: $(OUT)/flow/rme_top.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(OUT)/flow/rme_top.json \
	    --lpf fpga/rme_top.lpf --pack-only --log $(OUT)/flow/pack.log
	python3 scripts/flow_report.py pack $(OUT)/flow/pack.log

planted-bugs:
	python3 scripts/plant_bugs.py check --work $(OUT)/planted

# Murphi models, outside CI
model:
	bash model/murphi/run_models.sh

# Full-size runs, outside CI
cases:
	cmake -S model -B $(OUT)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(OUT)/model -j 8 --target cases

full: synth
	$(MAKE) --no-print-directory -C tb/top full
	bash fpga/flow/full_run.sh $(OUT)/flow
