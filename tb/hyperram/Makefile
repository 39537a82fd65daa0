# HyperRAM controller and PHY checks

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/hyperram
JOBS  ?= 3

include $(ROOT)/tb/coverage.mk

RTL := $(ROOT)/rtl/hyperram/rme_hyperram.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_training.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_sequencer.v \
       $(ROOT)/rtl/hyperram/rme_hyperram_capture.v
LIB := $(ROOT)/rtl/lib/rme_async_fifo.v \
       $(ROOT)/rtl/lib/rme_sync_bit.v \
       $(ROOT)/rtl/lib/rme_pulse_sync.v \
       $(ROOT)/rtl/lib/rme_reset_handshake.v \
       $(ROOT)/rtl/lib/rme_reset_sync.v \
       $(ROOT)/fpga/lib/rme_sram_2c.v
PHY := $(ROOT)/fpga/hyperram/rme_hyperram_phy.v $(ROOT)/rtl/lib/rme_sync_bit.v
TB  := $(ROOT)/tb/hyperram/tb_hyperram.sv \
       $(ROOT)/tb/hyperram/hyperram_model.sv \
       $(ROOT)/tb/lib/tb_edge_check.sv
PHY_TB := $(ROOT)/tb/hyperram/tb_hyperram_phy.v \
          $(ROOT)/tb/hyperram/ecp5_io_models.v

# Total capture delay and delay tap in ps, across the clock-to-data range
CASES ?= 21000:25 24000:25 27000:25 30000:25 33000:25 36000:25 39000:25 \
         26100:20 29300:20 32600:20 27400:30 31200:30 34800:30

# Drift runs: delay, tap, drift in ps. The model's eye is narrowed to the
# DQ window of the capture budget, so that the drift alone closes it.
DRIFT_CASES ?= 30000:25:400 32800:20:-400 30300:20:-400 27400:30:400
DRIFT_ARGS  ?= +drift +drift_cycles=300000 +aperture_ps=300 +dq_aperture_ps=4000 \
               +dcd_ps=100 +jitter_ps=100

# Writes only while the delay drifts, then reads, with and without the keep-alive,
# with the window closed three quarters of the time
QUIET_CASE ?= 30000:25:400
QUIET_ARGS ?= +quiet_drift +window_period=5000

# Drift one way through a hop and 100 ps back, with the window closed three
# quarters of the time, which must hop once and only inside the window
TWO_WAY_CASE ?= 32800:20:-400
TWO_WAY_ARGS ?= +drift_back_ps=100 +one_hop +window_period=5000

# Read round trips outside the 13 cases: delay, tap, expected latency. At 10 and
# 11 beats the latency flag is sampled in the clock where a write at single latency
# starts driving RWDS, so writes must meet doubled latency there.
ROUND_TRIP_CASES ?= 18000:25:4 42000:25:9 47000:25:10 52000:20:11
ROUND_TRIP_ARGS  ?= +collision_percent=50

# Read end at the shortest and longest round trips, at single and at doubled
# latency: delay, tap, expected latency, share of bursts with doubled latency.
# Each run resets the hyperram domain in the hold of a memory read.
BUS_RELEASE_CASES ?= 18000:25:4:0 18000:25:4:100 52000:20:11:0 52000:20:11:100

# Drift from the top of the 11-beat range until a slot hop adds a beat: delay,
# tap, drift in ps. Outside the test target, a known miss that loses words.
HOP_RANGE_CASE ?= 54500:25:800

# ECP5 cell models, read where Yosys installed them
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5

TB_WARNINGS := -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: all test lint sim round_trip bus_release hop_past_range drift arbiter settle closed_eye phy board_reset lost_report \
        lost_clear ooc clean

all test: lint arbiter settle bus_release sim round_trip drift closed_eye phy board_reset lost_report lost_clear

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
	verilator --binary --timing -j $(JOBS) -O2 $(COVERAGE_FLAGS) +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_hyperram \
	    -Mdir $(BUILD)/obj_tb $(TB_WARNINGS) $(TB) $(RTL) $(LIB) -o tb_hyperram

$(BUILD)/obj_nokeep/tb_hyperram_nokeep: $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_hyperram -GKEEPALIVE_CLOCKS=0 \
	    -Mdir $(BUILD)/obj_nokeep $(TB_WARNINGS) $(TB) $(RTL) $(LIB) -o tb_hyperram_nokeep

$(BUILD)/obj_fixed/tb_hyperram_fixed: $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_hyperram -GTRACKING=0 \
	    -Mdir $(BUILD)/obj_fixed $(TB_WARNINGS) $(TB) $(RTL) $(LIB) -o tb_hyperram_fixed

# Run the controller testbench at every case, then the capture budget
sim: $(BUILD)/obj_tb/tb_hyperram
	@for case in $(CASES); do \
	    delay=$${case%:*}; tap=$${case#*:}; log=$(BUILD)/sim_$${delay}_$${tap}.log; \
	    echo "sim: capture delay $$delay ps, tap $$tap ps"; \
	    $(call coverage_mark,sim_$${delay}_$${tap}) timeout 120 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap \
	        +seed=$$delay $(call coverage_file,sim_$${delay}_$${tap}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|overhead:|PASS|FAIL|check failed" $$log; \
	    if [ $$status -ne 0 ]; then echo "FAIL tb_hyperram at $$delay ps (exit $$status)"; exit 1; fi; \
	    grep -q "^PASS tb_hyperram" $$log || exit 1; \
	done
	python3 $(ROOT)/tb/hyperram/capture_budget.py

# Run the controller testbench at the ends of the round-trip range
round_trip: $(BUILD)/obj_tb/tb_hyperram
	@for case in $(ROUND_TRIP_CASES); do \
	    delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; latency=$${rest#*:}; \
	    log=$(BUILD)/round_trip_$${delay}_$${tap}.log; \
	    echo "round_trip: capture delay $$delay ps, tap $$tap ps, latency $$latency beats expected"; \
	    $(call coverage_mark,round_trip_$${delay}_$${tap}) timeout 120 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap \
	        +expect_latency=$$latency +seed=$$delay $(ROUND_TRIP_ARGS) $(call coverage_file,round_trip_$${delay}_$${tap}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|round trip:|model error|PASS|FAIL|check failed" $$log | head -n 12; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then \
	        echo "FAIL round_trip: capture delay $$delay ps (exit $$status)"; exit 1; fi; \
	done
	@echo "PASS round_trip"

# Run the read end short at both ends of the round-trip range
bus_release: $(BUILD)/obj_tb/tb_hyperram
	@for case in $(BUS_RELEASE_CASES); do \
	    delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; rest=$${rest#*:}; \
	    latency=$${rest%%:*}; collisions=$${rest#*:}; \
	    log=$(BUILD)/bus_release_$${delay}_$${collisions}.log; \
	    echo "bus_release: capture delay $$delay ps, tap $$tap ps, latency $$latency beats, $$collisions% doubled latency"; \
	    $(call coverage_mark,bus_release_$${delay}_$${collisions}) timeout 120 $(BUILD)/obj_tb/tb_hyperram +bus_release \
	        +delay_ps=$$delay +tap_ps=$$tap +expect_latency=$$latency +collision_percent=$$collisions +seed=$$delay \
	        $(call coverage_file,bus_release_$${delay}_$${collisions}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|in its hold|read end:|model error|PASS|FAIL|check failed" $$log | head -n 16; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then \
	        echo "FAIL bus_release: capture delay $$delay ps, $$collisions% doubled latency (exit $$status)"; exit 1; fi; \
	done
	@echo "PASS bus_release"

# Run the drift through a hop past the 11-beat round trip
hop_past_range: $(BUILD)/obj_tb/tb_hyperram
	@case=$(HOP_RANGE_CASE); delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; drift=$${rest#*:}; \
	    log=$(BUILD)/hop_past_range_$${delay}_$${tap}.log; \
	    echo "hop_past_range: capture delay $$delay ps, tap $$tap ps, drift $$drift ps"; \
	    timeout 300 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap +drift +drift_ps=$$drift \
	        +drift_cycles=300000 +seed=$$delay > $$log 2>&1; status=$$?; \
	    grep -E "model error|check failed" $$log | head -n 4; \
	    grep -E "ready after|drift: (worst|[0-9]+ words)|PASS|FAIL" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then \
	        echo "FAIL hop_past_range: exit $$status"; exit 1; fi
	@echo "PASS hop_past_range"

# Check the arbiter's hold rule for ports 1 and 2
$(BUILD)/obj_arbiter/tb_arbiter: $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v $(ROOT)/tb/hyperram/tb_arbiter.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) $(COVERAGE_FLAGS) --top-module tb_arbiter -Mdir $(BUILD)/obj_arbiter \
	    $(TB_WARNINGS) $(ROOT)/tb/hyperram/tb_arbiter.sv $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v -o tb_arbiter

arbiter: $(BUILD)/obj_arbiter/tb_arbiter
	@echo "arbiter: hold rule for ports 1 and 2"
	$(call coverage_mark,arbiter) timeout 60 $(BUILD)/obj_arbiter/tb_arbiter $(call coverage_file,arbiter) > $(BUILD)/arbiter.log 2>&1; status=$$?; \
	    cat $(BUILD)/arbiter.log; [ $$status -eq 0 ] && grep -q "^PASS tb_arbiter" $(BUILD)/arbiter.log

# Build both testbenches with no settle time behind a burst in flight, which must
# fail: the arbiter on the early second burst, the controller on the read's wait
$(BUILD)/obj_arbiter_nosettle/tb_arbiter: $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v $(ROOT)/tb/hyperram/tb_arbiter.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --top-module tb_arbiter -GOTHER_SETTLE=0 -Mdir $(BUILD)/obj_arbiter_nosettle \
	    $(TB_WARNINGS) $(ROOT)/tb/hyperram/tb_arbiter.sv $(ROOT)/rtl/hyperram/rme_hyperram_arbiter.v -o tb_arbiter

$(BUILD)/obj_nosettle/tb_hyperram_nosettle: $(RTL) $(LIB) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_hyperram -GOTHER_SETTLE=0 \
	    -Mdir $(BUILD)/obj_nosettle $(TB_WARNINGS) $(TB) $(RTL) $(LIB) -o tb_hyperram_nosettle

settle: $(BUILD)/obj_arbiter_nosettle/tb_arbiter $(BUILD)/obj_nosettle/tb_hyperram_nosettle
	@echo "settle: arbiter without the settle time (must fail)"
	@timeout 60 $(BUILD)/obj_arbiter_nosettle/tb_arbiter > $(BUILD)/settle_arbiter.log 2>&1; \
	    grep -E "check failed|PASS|FAIL" $(BUILD)/settle_arbiter.log | sed 's/^/  /'; \
	    grep -q "^FAIL tb_arbiter" $(BUILD)/settle_arbiter.log && \
	    grep -q "taken too early behind the one in flight" $(BUILD)/settle_arbiter.log || \
	    { echo "FAIL settle: the arbiter check missed the early burst"; exit 1; }
	@echo "settle: controller without the settle time (must fail)"
	@timeout 120 $(BUILD)/obj_nosettle/tb_hyperram_nosettle +delay_ps=30000 +tap_ps=25 +seed=30000 \
	    > $(BUILD)/settle_controller.log 2>&1; status=$$?; \
	    grep -E "hold wait: [0-9]+ reads|check failed|PASS|FAIL" $(BUILD)/settle_controller.log | sed 's/^/  /'; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then echo "FAIL settle: run did not finish (exit $$status)"; exit 1; fi; \
	    grep -q "^FAIL tb_hyperram" $(BUILD)/settle_controller.log && \
	    grep -q "hold wait: a read waited" $(BUILD)/settle_controller.log || \
	    { echo "FAIL settle: the read wait check missed the early burst"; exit 1; }
	@echo "PASS settle"

# Start up with no eye in the model, which must fail three sweeps and then fail every read
CLOSED_EYE_ARGS ?= +closed_eye +aperture_ps=6000 +dq_aperture_ps=6000

closed_eye: $(BUILD)/obj_tb/tb_hyperram
	@echo "closed_eye: start-up with the eye closed"
	@$(call coverage_mark,closed_eye) timeout 120 $(BUILD)/obj_tb/tb_hyperram $(CLOSED_EYE_ARGS) +seed=1 \
	    $(call coverage_file,closed_eye) > $(BUILD)/closed_eye.log 2>&1; status=$$?; \
	    log=$(BUILD)/closed_eye.log; \
	    grep -E "closed eye|PASS|FAIL|check failed" $$log | sed 's/^/  closed_eye: /'; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then \
	        echo "FAIL closed_eye: exit $$status"; exit 1; fi; \
	    echo "PASS closed_eye"

# Run the PHY testbench on behavioural I/O cells
phy:
	@echo "phy: PHY testbench with behavioural I/O cells"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_hyperram_phy.vvp $(PHY_TB) $(PHY)
	timeout 60 vvp -n $(BUILD)/tb_hyperram_phy.vvp > $(BUILD)/phy.log 2>&1; status=$$?; \
	    cat $(BUILD)/phy.log; [ $$status -eq 0 ] && grep -q "^PASS tb_hyperram_phy" $(BUILD)/phy.log

# Place and route, outside CI, about three and a half minutes
ooc:
	sh $(ROOT)/tb/hyperram/ooc.sh $(BUILD)

clean:
	rm -rf $(BUILD)

# Drift the output delay with the tracking on, which must read every word,
# and with it off, which must lose words to the drift
drift: $(BUILD)/obj_tb/tb_hyperram $(BUILD)/obj_fixed/tb_hyperram_fixed $(BUILD)/obj_nokeep/tb_hyperram_nokeep
	@for case in $(DRIFT_CASES); do \
	    delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; drift=$${rest#*:}; \
	    log=$(BUILD)/drift_$${delay}_$${tap}.log; \
	    echo "drift: capture delay $$delay ps, tap $$tap ps, drift $$drift ps, tracking on"; \
	    $(call coverage_mark,drift_$${delay}_$${tap}) timeout 300 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap \
	        +drift_ps=$$drift +seed=$$delay $(DRIFT_ARGS) $(call coverage_file,drift_$${delay}_$${tap}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|drift: (worst|[0-9]+ words)|PASS|FAIL|check failed" $$log | head -n 12; \
	    if [ $$status -ne 0 ]; then echo "FAIL drift at $$delay ps (exit $$status)"; exit 1; fi; \
	    grep -q "^PASS tb_hyperram" $$log || { echo "FAIL drift at $$delay ps"; exit 1; }; \
	    log=$(BUILD)/drift_fixed_$${delay}_$${tap}.log; \
	    echo "drift: capture delay $$delay ps, tap $$tap ps, drift $$drift ps, tracking off (must fail)"; \
	    timeout 300 $(BUILD)/obj_fixed/tb_hyperram_fixed +delay_ps=$$delay +tap_ps=$$tap \
	        +drift_ps=$$drift +seed=$$delay $(DRIFT_ARGS) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|drift: (worst|[0-9]+ words)|PASS|FAIL" $$log | head -n 6 | sed 's/^/  untracked: /'; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then echo "FAIL drift: run without tracking did not finish (exit $$status)"; exit 1; fi; \
	    if ! grep -q "^FAIL tb_hyperram" $$log || ! grep -Eq "^drift: ([1-9][0-9]* words wrong|[0-9]+ words wrong and [1-9][0-9]* with an error)" $$log; then \
	        echo "FAIL drift: run without tracking did not lose words at $$delay ps"; exit 1; fi; \
	    echo "drift: run without tracking lost words, as expected"; \
	done
	@case=$(QUIET_CASE); delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; drift=$${rest#*:}; \
	    log=$(BUILD)/quiet_$${delay}_$${tap}.log; \
	    echo "drift: writes only, capture delay $$delay ps, tap $$tap ps, drift $$drift ps, keep-alive on"; \
	    $(call coverage_mark,quiet_$${delay}_$${tap}) timeout 300 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap $(QUIET_ARGS) \
	        +drift_ps=$$drift +seed=$$delay $(DRIFT_ARGS) $(call coverage_file,quiet_$${delay}_$${tap}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|drift: (worst|longest|[0-9]+ words)|PASS|FAIL|check failed" $$log | head -n 12; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then echo "FAIL drift: writes only at $$delay ps"; exit 1; fi; \
	    log=$(BUILD)/quiet_nokeep_$${delay}_$${tap}.log; \
	    echo "drift: writes only, capture delay $$delay ps, tap $$tap ps, drift $$drift ps, keep-alive off (must fail)"; \
	    timeout 300 $(BUILD)/obj_nokeep/tb_hyperram_nokeep +delay_ps=$$delay +tap_ps=$$tap $(QUIET_ARGS) \
	        +drift_ps=$$drift +seed=$$delay $(DRIFT_ARGS) > $$log 2>&1; status=$$?; \
	    grep -E "drift: (worst|[0-9]+ words)|PASS|FAIL" $$log | head -n 6 | sed 's/^/  no keep-alive: /'; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then echo "FAIL drift: run without keep-alive did not finish (exit $$status)"; exit 1; fi; \
	    if ! grep -q "^FAIL tb_hyperram" $$log || ! grep -Eq "^drift: ([1-9][0-9]* words wrong|[0-9]+ words wrong and [1-9][0-9]* with an error)" $$log; then \
	        echo "FAIL drift: run without keep-alive did not lose words"; exit 1; fi; \
	    echo "drift: run without keep-alive lost words, as expected"
	@case=$(TWO_WAY_CASE); delay=$${case%%:*}; rest=$${case#*:}; tap=$${rest%%:*}; drift=$${rest#*:}; \
	    log=$(BUILD)/two_way_$${delay}_$${tap}.log; \
	    echo "drift: two ways, capture delay $$delay ps, tap $$tap ps, drift $$drift ps, $(TWO_WAY_ARGS)"; \
	    $(call coverage_mark,two_way_$${delay}_$${tap}) timeout 300 $(BUILD)/obj_tb/tb_hyperram +delay_ps=$$delay +tap_ps=$$tap $(TWO_WAY_ARGS) \
	        +drift_ps=$$drift +seed=$$delay $(DRIFT_ARGS) $(call coverage_file,two_way_$${delay}_$${tap}) > $$log 2>&1; status=$$?; \
	    grep -E "ready after|drift: (worst|longest|[0-9]+ words)|PASS|FAIL|check failed" $$log | head -n 12; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_hyperram" $$log; then echo "FAIL drift: two ways at $$delay ps"; exit 1; fi
	@echo "PASS drift"

# Board reset and loss of lock in bursts, through the reset controller, the PHY and its I/O models
RESET_TB := $(ROOT)/tb/hyperram/tb_board_reset.sv \
            $(ROOT)/tb/hyperram/hyperram_model.sv \
            $(ROOT)/tb/hyperram/ecp5_io_models.v
RESET_RTL := $(ROOT)/fpga/reset/rme_reset_controller.v \
             $(ROOT)/fpga/reset/rme_ddr_clock_sync.v

$(BUILD)/obj_board_reset/tb_board_reset: $(RTL) $(LIB) $(PHY) $(RESET_RTL) $(RESET_TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 --timescale 1ns/1ps --top-module tb_board_reset \
	    -Mdir $(BUILD)/obj_board_reset $(TB_WARNINGS) -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN \
	    $(RESET_TB) $(RESET_RTL) $(sort $(PHY) $(RTL) $(LIB)) -o tb_board_reset

board_reset: $(BUILD)/obj_board_reset/tb_board_reset
	@echo "board_reset: board reset pressed 0 to 600 ns into bursts, then a loss of lock"
	@timeout 90 $(BUILD)/obj_board_reset/tb_board_reset > $(BUILD)/board_reset.log 2>&1; status=$$?; \
	    grep -E "ready|pressed|lock dropped|clock stop|RESET# pulse|read back|longest|model error|check failed|PASS|FAIL" \
	        $(BUILD)/board_reset.log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_board_reset" $(BUILD)/board_reset.log; then \
	        echo "FAIL board_reset (exit $$status)"; exit 1; fi
	@echo "PASS board_reset"

# Core reset swept 0 to 300 ns after the start-up finds the array lost
LOST_TB := $(ROOT)/tb/hyperram/tb_lost_report.sv \
           $(ROOT)/tb/hyperram/hyperram_model.sv

$(BUILD)/obj_lost_report/tb_lost_report: $(RTL) $(LIB) $(LOST_TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 --timescale 1ns/1ps --top-module tb_lost_report \
	    -Mdir $(BUILD)/obj_lost_report $(TB_WARNINGS) $(LOST_TB) $(RTL) $(LIB) -o tb_lost_report

lost_report: $(BUILD)/obj_lost_report/tb_lost_report
	@echo "lost_report: core reset swept across the lost-array report"
	@timeout 90 $(BUILD)/obj_lost_report/tb_lost_report > $(BUILD)/lost_report.log 2>&1; status=$$?; \
	    grep -E "after the find|reached the port|model error|check failed|PASS|FAIL" \
	        $(BUILD)/lost_report.log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_lost_report" $(BUILD)/lost_report.log; then \
	        echo "FAIL lost_report (exit $$status)"; exit 1; fi
	@echo "PASS lost_report"

# Core reset swept in 2.5 ns steps from 30 ns before the edge that takes the lost-array
# pulse to 200 ns after it, with the directory's clear and mark behind the acknowledge,
# then every 20 ns with a second clear request a clock off the report after the release
CLEAR_TB  := $(ROOT)/tb/hyperram/tb_lost_clear.sv \
             $(ROOT)/tb/hyperram/hyperram_model.sv
CLEAR_RTL := $(ROOT)/rtl/directory/rme_directory.v $(ROOT)/fpga/lib/rme_sram_1r1w.v

$(BUILD)/obj_lost_clear/tb_lost_clear: $(RTL) $(LIB) $(CLEAR_RTL) $(CLEAR_TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 --timescale 1ns/1ps +define+RME_SRAM_SCRAMBLE_IDLE --top-module tb_lost_clear \
	    -Mdir $(BUILD)/obj_lost_clear $(TB_WARNINGS) $(CLEAR_TB) $(RTL) $(LIB) $(CLEAR_RTL) -o tb_lost_clear

lost_clear: $(BUILD)/obj_lost_clear/tb_lost_clear
	@echo "lost_clear: core reset swept across the lost-array pulse, the directory's mark and the acknowledge"
	@timeout 300 $(BUILD)/obj_lost_clear/tb_lost_clear > $(BUILD)/lost_clear.log 2>&1; status=$$?; \
	    grep -E "^tb_lost_clear|core resets between|releases followed|model error|check failed|PASS|FAIL" \
	        $(BUILD)/lost_clear.log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS tb_lost_clear" $(BUILD)/lost_clear.log; then \
	        echo "FAIL lost_clear (exit $$status)"; exit 1; fi
	@echo "PASS lost_clear"
