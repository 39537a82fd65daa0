# zelkova-rme build and test

OUT ?= build
export TMPDIR := /tmp

RTL_SOURCES  := $(sort $(shell find rtl -name '*.v'))
FPGA_SOURCES := $(sort $(shell find fpga -name '*.v'))
UNIT_BENCHES := lib host link ethernet hyperram decoder merge bandstore scheduler spoil directory download registers

.PHONY: host ramlock reset-domains ci lint model-test unit-tests formal top-tb xprop pins synth pack planted-bugs model full cases coverage netlist-smoke congestion utilisation utilisation-test

# Test command of CI
ci: lint reset-domains pins utilisation-test model-test unit-tests formal top-tb xprop synth pack ramlock planted-bugs host
	@echo "PASS ci"

lint:
	@echo "lint: every RTL and wrapper file under verilator -Wall, the prototype core under iverilog"
	@mkdir -p $(OUT)/lint
	python3 scripts/lint_top.py --build $(OUT)/lint
	iverilog -g2005 -Wall -s rme_prototype -o $(OUT)/lint/prototype.vvp $(RTL_SOURCES) \
	    $(filter-out fpga/rme_top.v fpga/hyperram/% fpga/ethernet/% fpga/link/%,$(FPGA_SOURCES))

pins:
	python3 scripts/check_pins.py

# Every asynchronous reset of the flattened prototype core traced to its source, which must
# be of the flop's own clock, under half a minute
reset-domains:
	@mkdir -p $(OUT)/reset_domains
	@echo "reset-domains: yosys -c fpga/flow/reset_domains.tcl, log in $(OUT)/reset_domains"
	@rm -f $(OUT)/reset_domains/prototype.json
	@if ! FLOW_BUILD=$(OUT)/reset_domains yosys -q -l $(OUT)/reset_domains/yosys.log \
	    -c fpga/flow/reset_domains.tcl > $(OUT)/reset_domains/yosys.out 2>&1; then \
	    grep "ERROR" $(OUT)/reset_domains/yosys.out; \
	    echo "FAIL reset-domains: yosys failed, see $(OUT)/reset_domains/yosys.log"; exit 1; \
	fi
	python3 scripts/reset_domains.py $(OUT)/reset_domains/prototype.json --doc doc/clocks_resets.rst

# Placed cell count of make utilisation on small netlists, under a second
utilisation-test:
	python3 scripts/test_utilisation.py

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

# sby proof of the token decoder's cleared colors, under half a minute on one core
formal:
	$(MAKE) --no-print-directory -C tb/decoder formal

top-tb:
	$(MAKE) --no-print-directory -j1 -C tb/top CI_JOBS=6 ci

# Four-state run of rme_top in Icarus, about three minutes on one core
xprop:
	$(MAKE) --no-print-directory -C tb/xprop BUILD=$(abspath $(OUT))/xprop test

# Whole design for the LFE5U-85F, packed for the CABGA756 package
synth:
	bash fpga/flow/synth.sh $(OUT)/flow

pack: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(OUT)/flow/rme_top.json \
	    --lpf fpga/rme_top.lpf --pack-only --log $(OUT)/flow/pack.log
	python3 scripts/flow_report.py pack $(OUT)/flow/pack.log

# Band store block RAM locations of fpga/flow/ram_bels.txt applied to the packed netlist, without
# placement; fails when a block RAM of the netlist is not in the table or the reverse
ramlock: synth
	@echo "ramlock: nextpnr-ecp5 --run fpga/flow/ram_lock_check.py"
	@if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(OUT)/flow/rme_top.json \
	    --lpf fpga/rme_top.lpf --run fpga/flow/ram_lock_check.py --log $(OUT)/flow/ramlock.log \
	    > $(OUT)/flow/ramlock.out 2>&1; then \
	    grep -E "^ram_lock|Error|ERROR" $(OUT)/flow/ramlock.out; \
	    echo "FAIL ramlock: the block RAM table does not match the netlist"; exit 1; \
	fi
	@grep "^ram_lock: [0-9]* block RAMs under .* held" $(OUT)/flow/ramlock.out || \
	    { echo "FAIL ramlock: the summary is missing"; exit 1; }
	@echo "PASS ramlock: every block RAM has its held location"

planted-bugs:
	python3 scripts/plant_bugs.py check --work $(OUT)/planted

# Host package: unit tests, its tables against the documents, imports with pyftdi, the
# co-simulation runs against the RTL (about 4 min on 4 cores) and its planted faults.
# It follows top-tb, whose simulator the co-simulation shares.
host: top-tb
	$(MAKE) --no-print-directory -C host BUILD=$(abspath $(OUT)) ci

# Line coverage of every unit testbench and the top-level short scenarios, outside CI.
# A testbench that fails is reported after the coverage table and fails the target.
COVERAGE_OUT  = $(abspath $(OUT))/coverage
COVERAGE_JOBS ?= 2

coverage:
	@rm -rf $(COVERAGE_OUT)/data $(COVERAGE_OUT)/report
	@mkdir -p $(COVERAGE_OUT)/data
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	    echo "coverage: tb/$$bench"; \
	    $(MAKE) --no-print-directory -C tb/$$bench ROOT=$(CURDIR) BUILD=$(COVERAGE_OUT)/build/$$bench \
	        COVERAGE=1 COVERAGE_DIR=$(COVERAGE_OUT)/data JOBS=$(COVERAGE_JOBS) test \
	        > $(COVERAGE_OUT)/$$bench.log 2>&1 || failed="$$failed $$bench"; \
	    grep -E "^(PASS|FAIL)" $(COVERAGE_OUT)/$$bench.log | sed "s|^|coverage: tb/$$bench: |"; \
	done; \
	echo "coverage: tb/top short scenarios"; \
	$(MAKE) --no-print-directory -C tb/top ROOT=$(CURDIR) BUILD=$(COVERAGE_OUT)/build/top \
	    COVERAGE=1 COVERAGE_DIR=$(COVERAGE_OUT)/data JOBS=$(COVERAGE_JOBS) CI_JOBS=$(COVERAGE_JOBS) ci \
	    > $(COVERAGE_OUT)/top.log 2>&1 || failed="$$failed top"; \
	grep -E "^(PASS|FAIL|MISS) tb_top" $(COVERAGE_OUT)/top.log | sed "s|^|coverage: tb/top: |"; \
	python3 scripts/coverage_report.py --root $(CURDIR) --data $(COVERAGE_OUT)/data \
	    --units "$(UNIT_BENCHES) top" --report $(COVERAGE_OUT)/report; status=$$?; \
	if [ -n "$$failed" ]; then echo "FAIL coverage: testbenches failed:$$failed, logs in $(COVERAGE_OUT)"; exit 1; fi; \
	exit $$status

# Murphi models, outside CI
model:
	bash model/murphi/run_models.sh

# Full-size runs, outside CI
cases:
	cmake -S model -B $(OUT)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(OUT)/model -j 8 --target cases

# Router2 congestion of one seed by unit, outside CI
SEED ?= 1
congestion: synth
	bash fpga/flow/congestion_run.sh $(OUT)/flow $(SEED)

# Utilisation by unit from the flow's synthesis with the hierarchy kept and a routed
# seed of a full run, outside CI. PLACED names that seed's routed.json and PLACED_LOG
# its nextpnr.log.
PLACED     ?=
PLACED_LOG ?= $(OUT)/flow/pack.log

utilisation: pack
	@if [ -z "$(PLACED)" ] || [ ! -f "$(PLACED)" ]; then \
	    echo "FAIL utilisation: no placed netlist '$(PLACED)', set PLACED to the routed.json of a full run's seed"; exit 1; fi
	@mkdir -p $(OUT)/utilisation
	@echo "utilisation: yosys -c fpga/flow/synth_hierarchy.tcl, log in $(OUT)/utilisation"
	@if ! FLOW_BUILD=$(OUT)/utilisation yosys -q -l $(OUT)/utilisation/synth.log \
	    -c fpga/flow/synth_hierarchy.tcl > $(OUT)/utilisation/synth.out 2>&1; then \
	    grep "ERROR" $(OUT)/utilisation/synth.out; \
	    echo "FAIL utilisation: yosys failed, see $(OUT)/utilisation/synth.log"; exit 1; \
	fi
	python3 scripts/utilisation.py --hierarchy $(OUT)/utilisation --flat $(OUT)/flow/utilization.txt \
	    --placed $(PLACED) --placed-log $(PLACED_LOG) --table $(OUT)/utilisation/table.rst \
	    --commit "$$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl fpga | grep -q . && echo ' with uncommitted RTL')"

# The testbench runs and the seeds go side by side, five and four cores
full: synth
	@mkdir -p $(OUT)
	@echo "full: top-level full-size runs in the background, log in $(OUT)/full_tb.log"
	@$(MAKE) --no-print-directory -C tb/top full > $(OUT)/full_tb.log 2>&1 & testbench=$$!; \
	    bash fpga/flow/full_run.sh $(OUT)/flow; flow=$$?; \
	    wait $$testbench; status=$$?; \
	    grep -E "^(full|PASS|FAIL)" $(OUT)/full_tb.log | tail -n 8; \
	    if [ $$status -ne 0 ]; then echo "FAIL full: a top-level full-size run failed, see $(OUT)/full_tb.log"; fi; \
	    test $$flow -eq 0 && test $$status -eq 0

# Clean scenario of the top-level testbench on the synthesized prototype core, outside CI
netlist-smoke:
	bash fpga/flow/netlist.sh $(OUT)/netlist
	$(MAKE) --no-print-directory -C tb/top DUT=netlist NETLIST=$(abspath $(OUT))/netlist/rme_prototype_netlist.v \
	    BUILD=$(abspath $(OUT))/toptb JOBS=2 clean
