# Prototype top-level testbench
#
#   make -C tb/top ci          short scenarios, about five minutes
#   make -C tb/top full        full-size cases, hours, on the profile-guided simulator
#   make -C tb/top full_build  that simulator alone (FULL_PGO=0 builds it without a profile)
#   make -C tb/top edge_clock_check  the edge clock source against the gate and divider, in ci
#   make -C tb/top <scenario>  one scenario (see SHORT below)
#   make -C tb/top DUT=stub ci the same against the subsystem stand-in
#   make -C tb/top DUT=netlist NETLIST=<file> clean  the clean scenario on the synthesized core
#   make -C tb/top page_mutants page-side checks against planted faults, outside ci
#   make -C tb/top paint_order_216 paint_order at 216 lines, every band's finish measured, outside ci
#   make -C tb/top medium_spot_dense  the first 64 lines of a full-size spot case, outside ci
#   make -C tb/top drift           every capture phase drift run and the known miss drift_sparse
#   make -C tb/top socket_build    the simulator and cases for socket mode
#   make -C tb/top socket_check    socket mode against a minimal host, outside ci

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/toptb
SEED  ?= 1
DUT   ?= $(if $(wildcard $(ROOT)/rtl/rme_subsystem.v),real,stub)
JOBS  ?= 3
CI_JOBS ?= 3

include $(ROOT)/tb/coverage.mk

MODEL_LIB := $(BUILD)/model/librme_model.a
CASEGEN   := $(BUILD)/model/rme_casegen
SIM       := $(BUILD)/$(DUT)/Vtb_top

TB_SV := $(ROOT)/tb/ethernet/rme_eth_tb_pkg.sv \
         $(ROOT)/tb/ethernet/rme_eth_phy_model.sv \
         $(ROOT)/tb/hyperram/hyperram_model.sv \
         $(ROOT)/tb/host/ft232h_model.sv \
         $(ROOT)/tb/top/clock_source.sv \
         $(ROOT)/tb/top/edge_clock_source.sv \
         $(ROOT)/tb/top/encoder_model.sv \
         $(ROOT)/tb/top/clock_meter.sv \
         $(ROOT)/tb/top/tb_top.sv
TB_CPP := $(ROOT)/tb/top/harness.cpp $(ROOT)/tb/link/link_receiver.cpp

FPGA := $(ROOT)/fpga/rme_prototype.v \
        $(wildcard $(ROOT)/fpga/reset/*.v) \
        $(wildcard $(ROOT)/fpga/host/*.v) \
        $(wildcard $(ROOT)/fpga/trace/*.v) \
        $(wildcard $(ROOT)/fpga/lib/*.v)

ifeq ($(DUT),netlist)
# The synthesized prototype core in place of rme_prototype and everything below it
ifeq ($(NETLIST),)
$(error DUT=netlist needs NETLIST=<netlist of rme_prototype>)
endif
ECP5_MODELS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
ifeq ($(wildcard $(ECP5_MODELS)/common_sim.vh),)
$(error DUT=netlist needs the ECP5 simulation models of Yosys, not found in $(ECP5_MODELS))
endif
FPGA :=
RTL := $(NETLIST) $(ROOT)/tb/netlist/ecp5_cells.v $(ROOT)/tb/netlist/dp16kd.v
DEFINES := +define+NETLIST -I$(ECP5_MODELS)
# Split the generated C++ into small files and compile them with less optimization,
# because the netlist gives more than 150 MB of it
EXTRA_FLAGS += --output-groups 16
CXX_OPT := -O1
else ifeq ($(DUT),stub)
RTL := $(ROOT)/tb/top/stub/rme_subsystem.sv \
       $(wildcard $(ROOT)/rtl/lib/*.v) \
       $(wildcard $(ROOT)/rtl/ethernet/*.v) \
       $(wildcard $(ROOT)/rtl/link/*.v)
TB_CPP += $(ROOT)/tb/top/stub/stub.cpp
DEFINES := +define+STUB_SUBSYSTEM
else
RTL := $(ROOT)/rtl/rme_subsystem.v $(sort $(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*/*.v))
RTL := $(sort $(RTL))
DEFINES := $(if $(LEFT_SIDE),+define+LEFT_SIDE=$(LEFT_SIDE)) $(if $(RIGHT_SIDE),+define+RIGHT_SIDE=$(RIGHT_SIDE))
endif

# Scramble SRAM read data on every clock without a read
DEFINES += +define+RME_SRAM_SCRAMBLE_IDLE

# THREADS above 1 adds --threads, which costs more than it gains in this testbench
CXX_OPT ?= -O2
THREADS ?= 1
VERILATOR_FLAGS = --binary --timing -O2 -j $(JOBS) $(COVERAGE_FLAGS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style $(EXTRA_FLAGS) \
                  $(if $(filter-out 1,$(THREADS)),--threads $(THREADS)) \
                  -Wno-TIMESCALEMOD -I$(ROOT)/tb/top $(DEFINES) \
                  -CFLAGS "$(CXX_OPT) -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/link"

# Spot-color knockout group cases that print as the clean scenario, each on its own case
SPOT_CASES := spot_refuse_overprint spot_refuse_zero_group spot_refuse_word6 spot_last spot_bank_reuse spot_corrupt

SHORT := clean stall ethernet_errors reset_core reset_hyperram reset_eth_rx reset_eth_tx \
         reset_link_left reset_link_right reset_usb corrupt
SHORT += trace_capture trace_edges late_line back_to_back masked256_worst budget_all form_rules early_trigger trigger_burst
SHORT += trigger_rules trigger_drop last_band status_printing refuse_order trace_arm_force
SHORT += rxc_short rxc_long link_lost pause_stream reset_hyperram_download idle_stream
SHORT += $(SPOT_CASES) spot_masked256_worst spot_masked256_4to1_worst spot_mixed spot_reset_core spot_reset_hyperram
# The drift and outcome scenarios read the RTL hierarchy, which the stand-in lacks, the
# stand-in does not merge the dense page and has no HyperRAM controller to fail a read,
# and the budget and empty block cases have not been run on it
ifeq ($(DUT),real)
SHORT += drift_hop drift_swing drift_lane drift_lane_late medium_pause_dense
SHORT += first_trigger_window link_reset_rows trigger_drop_middle trigger_drop_last reports_with_fetch_spoil
SHORT += hyperram_read_error ten_reports budget_limit budget_over finish_limit empty_blocks
SHORT += budget_limit_r11 finish_limit_r11
SHORT += lost_array_merged lost_array_core_reset budget_spoil_registers budget_places_more doubled_latency_status enable_form_high
SHORT += mask_band_ahead segment_band_1 mask_read_error
SHORT += socket_smoke
endif

# Scenarios that fail on a known design fault: run by ci, reported as MISS, never as a pass.
# A known miss with any error other than KNOWN_MISS_ERROR still fails. The top level
# raises at most eight of the spoil unit's ten sources in one clock (ten_reports). With
# the read hold the tracking settles past tap 127 at drift_lane's start delay and hops
# before the drift, so no hop falls while page 1 prints (drift_lane).
KNOWN_MISS := ten_reports drift_lane
KNOWN_MISS_ERROR := (ten reports: at most [0-9] of the ten sources raised in one clock|drift: 0 slot hops after the drift started, at least 1 needed for the scenario|drift: no slot hop while page 1 printed)
FULL  := dense mask_edges paint_order masked256 spot_dense spot_edges spot_masked256_4to1
FULL_RUNS := pause_dense

.PHONY: all ci full build model cases $(SHORT) $(FULL) clean page_mutants paint_order_216 budget_places_fewer \
        edge_clock_check full_build medium_spot_dense medium_spot_edges socket_build

all: ci

model: $(MODEL_LIB)

$(MODEL_LIB) $(CASEGEN) &: $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/rme/*.h $(ROOT)/model/tools/*.cpp)
	@echo "model: building the bit-exact model"
	cmake -S $(ROOT)/model -B $(BUILD)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(BUILD)/model -j $(JOBS) --target rme_model rme_casegen > /dev/null

# Expand a committed manifest; the short cases at their own size, the full ones at 8,192 pixels wide
$(BUILD)/cases/%/lines.bin: $(ROOT)/tests/cases/%/case.txt $(CASEGEN)
	@echo "cases: expanding $*"
	$(CASEGEN) --manifest $< --out $(BUILD)/cases/$* > $(BUILD)/cases_$*.log 2>&1 || (cat $(BUILD)/cases_$*.log; false)
	@tail -1 $(BUILD)/cases_$*.log

cases: $(BUILD)/cases/short/lines.bin $(BUILD)/cases/corrupt_6/lines.bin
cases: $(BUILD)/cases/back_to_back/lines.bin $(BUILD)/cases/masked256_worst/lines.bin
cases: $(BUILD)/cases/budget_all/lines.bin $(BUILD)/cases/last_band/lines.bin
cases: $(addprefix $(BUILD)/cases/,$(addsuffix /lines.bin,$(SPOT_CASES) spot_masked256_worst spot_mixed))
cases: $(BUILD)/cases/spot_masked256_4to1_worst/lines.bin
cases: $(BUILD)/cases/budget_limit/lines.bin $(BUILD)/cases/budget_over/lines.bin
cases: $(BUILD)/cases/finish_limit/lines.bin $(BUILD)/cases/empty_blocks/lines.bin
cases: $(BUILD)/cases/refuse_order/lines.bin
cases: $(BUILD)/cases/lost_array/lines.bin $(BUILD)/cases/budget_reads/lines.bin
cases: $(BUILD)/cases/budget_places_more/lines.bin
cases: $(BUILD)/cases/mask_band_ahead/lines.bin $(BUILD)/cases/segment_band_1/lines.bin

build: $(SIM)

# Simulator of the full-size runs, compiled with the profile of a training run
# (clean on the first 64 lines of dense), which makes it about half again as fast.
# FULL_PGO=0 gives it the short runs' settings.
FULL_PGO ?= 1
FULL_DIR := $(BUILD)/$(DUT)-full$(if $(filter 1,$(FULL_PGO)),,-plain)
FULL_SIM := $(FULL_DIR)/Vtb_top
PROFILE_OPT := -fprofile-use -fprofile-partial-training -Wno-missing-profile

NETWORK := $(ROOT)/tb/top/scenarios_network.svh $(ROOT)/tb/top/harness_network.cpp

$(SIM): $(TB_SV) $(TB_CPP) $(FPGA) $(RTL) $(ROOT)/tb/top/registers.svh $(NETWORK) $(MODEL_LIB) \
        $(ROOT)/tb/top/scenarios_page.svh $(ROOT)/tb/top/harness_page.cpp $(ROOT)/tb/top/scenarios_outcomes.svh \
        $(ROOT)/tb/top/scenarios_spoil.svh
	@echo "build: Verilator, subsystem $(DUT)"
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) -o Vtb_top $(TB_SV) $(FPGA) $(RTL) $(TB_CPP) $(MODEL_LIB) \
	    > $(dir $@)build.log 2>&1 || (grep -E "%Error|error:" $(dir $@)build.log | head -40; false)

# Build the training simulator, train it, then build again from the same C++ with its profile
$(FULL_SIM): $(TB_SV) $(TB_CPP) $(FPGA) $(RTL) $(ROOT)/tb/top/registers.svh $(NETWORK) $(MODEL_LIB) \
             $(ROOT)/tb/top/scenarios_page.svh $(ROOT)/tb/top/harness_page.cpp $(BUILD)/cases/dense_64/lines.bin
ifeq ($(FULL_PGO),1)
	@echo "build: Verilator, full-size runs, training build"
	rm -rf $(FULL_DIR) && mkdir -p $(FULL_DIR)
	verilator $(VERILATOR_FLAGS) -CFLAGS "-fprofile-generate -fprofile-update=single" -LDFLAGS -fprofile-generate \
	    -Mdir $(FULL_DIR) -o Vtb_top_training $(TB_SV) $(FPGA) $(RTL) $(TB_CPP) $(MODEL_LIB) \
	    > $(FULL_DIR)/build_training.log 2>&1 || (grep -E "%Error|error:" $(FULL_DIR)/build_training.log | head -40; false)
	@echo "build: training run, clean on dense_64"
	cd $(FULL_DIR) && timeout 3600 ./Vtb_top_training +scenario=clean +case=$(BUILD)/cases/dense_64 +seed=1 \
	    +verilator+seed+1 +timeout_ms=1400 +form_lead_lines=8 > training.log 2>&1; \
	    grep -q "^PASS tb_top clean" training.log || (tail -5 training.log; echo "FAIL build: training run"; false)
	@test -n "$$(ls $(FULL_DIR)/*.gcda 2>/dev/null)" || (echo "FAIL build: the training run left no profile"; false)
	@echo "build: Verilator, full-size runs, with the profile"
	rm -f $(FULL_DIR)/*.o $(FULL_DIR)/*.a
	verilator $(VERILATOR_FLAGS) -CFLAGS "$(PROFILE_OPT)" -Mdir $(FULL_DIR) -o Vtb_top $(TB_SV) $(FPGA) $(RTL) \
	    $(TB_CPP) $(MODEL_LIB) > $(FULL_DIR)/build.log 2>&1 || (grep -E "%Error|error:" $(FULL_DIR)/build.log | head -40; false)
	@n=$$(grep -c "coverage-mismatch" $(FULL_DIR)/build.log); test $$n -eq 0 || \
	    (echo "FAIL build: $$n lines of profile mismatch warnings, the C++ differs from the training build"; false)
else
	@echo "build: Verilator, full-size runs, no profile"
	mkdir -p $(FULL_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(FULL_DIR) -o Vtb_top $(TB_SV) $(FPGA) $(RTL) $(TB_CPP) $(MODEL_LIB) \
	    > $(FULL_DIR)/build.log 2>&1 || (grep -E "%Error|error:" $(FULL_DIR)/build.log | head -40; false)
endif

full_build: $(FULL_SIM)

# One scenario: log name, scenario, case, extra plusargs, time limit in seconds
RUN_SIM = $(SIM)

define run
	@echo "$(1): scenario $(2) on $(3), seed $(SEED)"
	@mkdir -p $(BUILD)/logs
	@$(call coverage_mark,$(1)) timeout $(5) $(RUN_SIM) +scenario=$(2) +case=$(BUILD)/cases/$(3) +seed=$(SEED) +verilator+seed+$(SEED) $(4) $(call coverage_file,$(1)) \
	    > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|  error|reset |download |lost clear|idle stream|read error|ten reports|page admitted|top-of-form|image|lines:|host:|link:|  page|  LAST|  MAX|simulated|corrupt reports|band hand-over|band finish|finish monitor|band starts|long waits|job of|  specification|  ports 1 and 2|STATUS [0-9a-f]{8} |\[)" \
	        $(BUILD)/logs/$(1).log | sed "s/^/$(1): /"; \
	    if [ $$status -eq 124 ]; then echo "FAIL tb_top $(2): wall-clock time-out"; exit 1; fi; \
	    grep -q "^PASS tb_top $(2)" $(BUILD)/logs/$(1).log || \
	        (grep -q "^FAIL" $(BUILD)/logs/$(1).log || echo "FAIL tb_top $(2): no result line"; false)
endef

clean stall ethernet_errors reset_core reset_hyperram reset_eth_rx reset_eth_tx reset_link_left reset_link_right reset_usb: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

rxc_short rxc_long link_lost pause_stream reset_hyperram_download idle_stream: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

corrupt: $(SIM) $(BUILD)/cases/corrupt_6/lines.bin
	$(call run,$@,corrupt,corrupt_6,,900)

# Page-side scenarios
trace_capture trace_edges form_rules trigger_burst trigger_rules trigger_drop status_printing trace_arm_force: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

# A page over a budget with a bad record, a bad record named by its index, then a clean page
refuse_order: $(SIM) $(BUILD)/cases/refuse_order/lines.bin
	$(call run,$@,$@,refuse_order,,900)

late_line back_to_back: $(SIM) $(BUILD)/cases/back_to_back/lines.bin
	$(call run,$@,$@,back_to_back,+form_lead_lines=8,900)

masked256_worst early_trigger: $(SIM) $(BUILD)/cases/masked256_worst/lines.bin
	$(call run,$@,$@,masked256_worst,+form_lead_lines=8,900)

budget_all: $(SIM) $(BUILD)/cases/budget_all/lines.bin
	$(call run,$@,$@,budget_all,+form_lead_lines=8,900)

last_band: $(SIM) $(BUILD)/cases/last_band/lines.bin
	$(call run,$@,$@,last_band,,900)

# Every per-band budget met exactly in a band that prints, and passed in a page refused
budget_limit budget_over finish_limit: %: $(SIM) $(BUILD)/cases/%/lines.bin
	$(call run,$@,$@,$@,+form_lead_lines=8,900)

# The same two limit pages at the longest round trip, 11 beats (52 ns), so that every
# read holds CS# for the 7 clocks that the read cost counts
budget_limit_r11 finish_limit_r11: %_r11: $(SIM) $(BUILD)/cases/%/lines.bin
	$(call run,$@,$*,$*,+form_lead_lines=8 +delay_ps=52000 +expect_latency=11,900)

# Placements with empty line blocks
empty_blocks: $(SIM) $(BUILD)/cases/empty_blocks/lines.bin
	$(call run,$@,$@,empty_blocks,,900)

# Edge clock source against the edge clock, gate and divider it stands for
EDGE_CHECK := $(BUILD)/edge_clock_check/Vedge_clock_check

$(EDGE_CHECK): $(ROOT)/tb/top/clock_source.sv $(ROOT)/tb/top/edge_clock_source.sv $(ROOT)/tb/top/edge_clock_check.sv
	@echo "build: Verilator, edge clock check"
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module edge_clock_check \
	    -Mdir $(dir $@) -o Vedge_clock_check $^ > $(dir $@)build.log 2>&1 || (grep -E "%Error|error:" $(dir $@)build.log | head -40; false)

edge_clock_check: $(EDGE_CHECK)
	@mkdir -p $(BUILD)/logs
	@timeout 600 $(EDGE_CHECK) +seed=$(SEED) $(EDGE_CHECK_ARGS) > $(BUILD)/logs/edge_clock_check.log 2>&1; \
	    grep -E "^(PASS|FAIL|  error)" $(BUILD)/logs/edge_clock_check.log | head -8; \
	    grep -q "^PASS edge_clock_check" $(BUILD)/logs/edge_clock_check.log

# Outcome scenarios
first_trigger_window: $(SIM) $(BUILD)/cases/masked256_worst/lines.bin
	$(call run,$@,$@,masked256_worst,+form_lead_lines=8,900)

link_reset_rows trigger_drop_middle trigger_drop_last: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

reports_with_fetch_spoil: $(SIM) $(BUILD)/cases/last_band/lines.bin
	$(call run,$@,$@,last_band,,900)

# Spot-color knockout groups: refusals, clears at band ends and mask banks, a corrupt
# spot placement, the masked spot design case's worst band, spot pages back to back
# with a release 1.1 page, and resets
$(SPOT_CASES): %: $(SIM) $(BUILD)/cases/%/lines.bin
	$(call run,$@,$@,$@,,900)

spot_mixed: $(SIM) $(BUILD)/cases/spot_mixed/lines.bin
	$(call run,$@,$@,spot_mixed,+form_lead_lines=8,900)

spot_masked256_worst: $(SIM) $(BUILD)/cases/spot_masked256_worst/lines.bin
	$(call run,$@,$@,spot_masked256_worst,+form_lead_lines=8,900)

# The masked spot design case at exactly 4:1, its band 1 at the derived finish figure
spot_masked256_4to1_worst: $(SIM) $(BUILD)/cases/spot_masked256_4to1_worst/lines.bin
	$(call run,$@,$@,spot_masked256_4to1_worst,+form_lead_lines=8,900)

spot_reset_core spot_reset_hyperram: $(SIM) $(BUILD)/cases/spot_last/lines.bin
	$(call run,$@,$@,spot_last,,900)

# HyperRAM errors
hyperram_read_error: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

ten_reports: $(SIM) $(BUILD)/cases/last_band/lines.bin
	$(call run,$@,$@,last_band,,900)

# Status registers and page outcomes: the array lost behind two merged pages, the band
# registers after a budget difference, doubled latency until a core reset, and
# print enable written while top-of-form is high
lost_array_merged: $(SIM) $(BUILD)/cases/lost_array/lines.bin
	$(call run,$@,$@,lost_array,,900)

# The core reset written to land from just before the edge that takes the lost-array
# report to past its acknowledge, and 1, 20 and 40 us after that edge, one round of
# objects, loss and start-up each. The core clock runs 40 ppm from the ref clock, so
# that the ref edges, on which the reset asserts, move about 10 ns against the core
# edges from one round to the next.
lost_array_core_reset: $(SIM) $(BUILD)/cases/lost_array/lines.bin
	$(call run,$@,$@,lost_array,+core_ref_ppm=40,900)

budget_spoil_registers: $(SIM) $(BUILD)/cases/budget_reads/lines.bin
	$(call run,$@,$@,budget_reads,,900)

# The band registers after a placement count difference in band 1, one placement more
# (found by the walker before the band is fetched) or one fewer (outside ci)
budget_places_more budget_places_fewer: %: $(SIM) $(BUILD)/cases/%/lines.bin
	$(call run,$@,budget_places_registers,$@,,900)

doubled_latency_status: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,+collision_percent=100,900)

enable_form_high: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

# Spoils: a lane report on a band whose predecessor the merge units still hold, a long
# segment beside a valid mask, and a failed read of a mask chunk
mask_band_ahead segment_band_1: %: $(SIM) $(BUILD)/cases/%/lines.bin
	$(call run,$@,$@,$@,,900)

mask_read_error: $(SIM) $(BUILD)/cases/short/lines.bin
	$(call run,$@,$@,short,,900)

# Socket mode: the simulator and cases for the co-simulation of the host software, and
# the smoke run of make ci, which reads the identification through rme_host.sim
SOCKET_RUN := python3 $(ROOT)/tb/top/socket_run.py

socket_build: $(SIM) cases

socket_smoke: $(SIM)
	@echo "socket_smoke: host/tests/smoke_sim.py on the testbench in socket mode"
	@$(call coverage_mark,socket_smoke) $(SOCKET_RUN) start --sim $(SIM) --dir $(BUILD)/sockets/smoke \
	    --log $(BUILD)/logs/socket_smoke_tb.log --case-root $(BUILD)/cases --seed $(SEED) --wall-limit 600 -- \
	    +scenario=socket_smoke $(call coverage_file,socket_smoke) > $(BUILD)/logs/socket_smoke.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then timeout 600 python3 $(ROOT)/host/tests/smoke_sim.py $(BUILD)/sockets/smoke \
	        >> $(BUILD)/logs/socket_smoke.log 2>&1; status=$$?; fi; \
	    $(SOCKET_RUN) wait --dir $(BUILD)/sockets/smoke --log $(BUILD)/logs/socket_smoke_tb.log --limit 60 \
	        >> $(BUILD)/logs/socket_smoke.log 2>&1 || status=1; \
	    if [ $$status -ne 0 ]; then echo "FAIL tb_top socket_smoke: see $(BUILD)/logs/socket_smoke.log" \
	        >> $(BUILD)/logs/socket_smoke.log; fi; \
	    sed "s/^/socket_smoke: /" $(BUILD)/logs/socket_smoke.log; \
	    test $$status -eq 0

# Socket mode against the minimal host of socket_check.py, outside ci, three runs side
# by side
SOCKET_CHECKS := socket_faults socket_print socket_stall socket_core_reset socket_wrong_case
SOCKET_CHECK_ARGS_socket_core_reset := --cases short --core-reset
SOCKET_CHECK_ARGS_socket_faults := --cases short --drop 5 --usb-reset --trace
SOCKET_CHECK_ARGS_socket_print := --cases short,short,back_to_back
SOCKET_CHECK_ARGS_socket_stall := --cases "" --stall
SOCKET_CHECK_ARGS_socket_wrong_case := --cases short --expect back_to_back --must-fail

.PHONY: socket_check $(SOCKET_CHECKS)

socket_check: $(SIM) cases
	@$(MAKE) --no-print-directory -k -j3 $(SOCKET_CHECKS) || true
	@failed=""; for name in $(SOCKET_CHECKS); do \
	    grep -q "^PASS $$name$$" $(BUILD)/logs/$$name.log 2>/dev/null || failed="$$failed $$name"; \
	done; \
	echo "socket_check: $(words $(SOCKET_CHECKS)) runs, failed:$${failed:- none}"; \
	test -z "$$failed"

$(SOCKET_CHECKS): $(SIM) cases
	@mkdir -p $(BUILD)/logs
	@timeout 1800 python3 $(ROOT)/tb/top/socket_check.py --sim $(SIM) --build $(BUILD) --name $@ \
	    $(SOCKET_CHECK_ARGS_$@) > $(BUILD)/logs/$@.log 2>&1; status=$$?; \
	    sed "s/^/$@: /" $(BUILD)/logs/$@.log; exit $$status

# Short scenarios three at a time
ci: $(SIM) cases edge_clock_check
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(SHORT) > $(BUILD)/ci.log 2>&1; \
	    cat $(BUILD)/ci.log | grep -v "^make"; \
	    echo "ci summary:"; failed=0; \
	    for name in $(SHORT); do \
	        log=$(BUILD)/logs/$$name.log; \
	        result=$$(grep -hE "^(PASS|FAIL) tb_top" $$log 2>/dev/null | tail -1); \
	        [ -n "$$result" ] || result="FAIL tb_top $$name: no result line"; \
	        if echo " $(KNOWN_MISS) " | grep -q " $$name "; then \
	            errors=$$(echo "$$result" | sed -n 's/^FAIL tb_top [a-z_0-9]*: \([0-9]*\) errors$$/\1/p'); \
	            known=$$(grep -cE "^  error: $(KNOWN_MISS_ERROR)" $$log); \
	            case "$$result" in \
	                PASS*) echo "FAIL tb_top $$name: listed in KNOWN_MISS but passed"; failed=1;; \
	                *) if [ -n "$$errors" ] && [ "$$errors" = "$$known" ]; then \
	                       echo "MISS tb_top $$name: known miss, $${result#FAIL tb_top }"; \
	                   else echo "$$result (known miss with other errors)"; failed=1; fi;; \
	            esac; \
	        else \
	            echo "$$result"; case "$$result" in PASS*) ;; *) failed=1;; esac; \
	        fi; \
	    done; \
	    test $$failed -eq 0

# Run the full-size runs side by side, FULL_JOBS at a time, and report each from its log
FULL_JOBS ?= 5

full: $(FULL_SIM) $(addprefix $(BUILD)/cases/,$(addsuffix /lines.bin,$(FULL) dense))
	@$(MAKE) --no-print-directory -k -j$(FULL_JOBS) $(addprefix full_,$(FULL) $(FULL_RUNS)) || true
	@failed=""; for name in $(FULL) $(FULL_RUNS); do \
	    grep -q "^PASS tb_top" $(BUILD)/logs/full_$$name.log 2>/dev/null || failed="$$failed $$name"; \
	done; \
	echo "full: $(words $(FULL) $(FULL_RUNS)) runs, failed:$${failed:- none}"; \
	test -z "$$failed"

# Paint_order at 216 lines, outside ci: the walker runs the whole page ahead of the
# lanes before top-of-form, and every band must be measured against its own figure
paint_order_216: $(SIM) $(BUILD)/cases/paint_order_216/lines.bin
	$(call run,paint_order_216,clean,paint_order_216,+form_lead_lines=8,3600)

# Object stream at the full rate under the whole dense page, and under its first 64 lines,
# against the floor that the specification derives for dense (Download rate). The
# whole page runs on the profile-guided simulator, the first 64 lines, which ci runs,
# on the plain one.
DENSE_LEAST_MB_S := 66.5
full_pause_dense: RUN_SIM = $(FULL_SIM)
full_%: RUN_SIM = $(FULL_SIM)

full_pause_dense: $(FULL_SIM) $(BUILD)/cases/dense/lines.bin
	$(call run,full_pause_dense,pause_stream,dense,+timeout_ms=1400 +form_lead_lines=8 +least_mb_s=$(DENSE_LEAST_MB_S),86400)

$(BUILD)/cases/dense_64/lines.bin: $(ROOT)/tests/cases/dense/case.txt $(CASEGEN)
	@echo "cases: expanding dense at 64 lines"
	$(CASEGEN) --manifest $< --lines 64 --out $(BUILD)/cases/dense_64 > $(BUILD)/cases_dense_64.log 2>&1 || (cat $(BUILD)/cases_dense_64.log; false)

medium_pause_dense: $(SIM) $(BUILD)/cases/dense_64/lines.bin
	$(call run,medium_pause_dense,pause_stream,dense_64,+timeout_ms=200 +form_lead_lines=8 +least_mb_s=$(DENSE_LEAST_MB_S),7200)

# The full-size spot cases' first 64 lines, outside ci, on the plain simulator
$(BUILD)/cases/spot_dense_64/lines.bin $(BUILD)/cases/spot_edges_64/lines.bin: $(BUILD)/cases/%_64/lines.bin: \
        $(ROOT)/tests/cases/%/case.txt $(CASEGEN)
	@echo "cases: expanding $* at 64 lines"
	$(CASEGEN) --manifest $< --lines 64 --out $(BUILD)/cases/$*_64 > $(BUILD)/cases_$*_64.log 2>&1 || (cat $(BUILD)/cases_$*_64.log; false)

medium_spot_dense medium_spot_edges: medium_%: $(SIM) $(BUILD)/cases/%_64/lines.bin
	$(call run,$@,clean,$*_64,+timeout_ms=200 +form_lead_lines=8,7200)

full_%: $(FULL_SIM) $(BUILD)/cases/%/lines.bin
	$(call run,full_$*,clean,$*,+timeout_ms=1400 +form_lead_lines=8,86400)

# Admission checks and pins 21,888 placements, which takes longer than the 2 ms that
# the other cases are given
full_spot_masked256_4to1: $(FULL_SIM) $(BUILD)/cases/spot_masked256_4to1/lines.bin
	$(call run,full_spot_masked256_4to1,clean,spot_masked256_4to1,+timeout_ms=1400 +form_lead_lines=8 +admit_ms=8,86400)

# Planted faults of the subsystem stand-in: each run must fail with its own message
HARNESS_FAULTS := pixel:payload\ word skip:expected\ page late:above\ the\ line\ period slow:silicon\ time \
                  spoil:spoiled,\ not\ expected extra:expected\ page

harness:
	@$(MAKE) --no-print-directory DUT=stub build cases
	@for item in $(HARNESS_FAULTS); do \
	    fault=$${item%%:*}; text=$$(echo "$${item#*:}" | tr '_' ' '); log=$(BUILD)/logs/harness_$$fault.log; \
	    mkdir -p $(BUILD)/logs; \
	    STUB_FAULT=$$fault timeout 300 $(BUILD)/stub/Vtb_top +scenario=clean +case=$(BUILD)/cases/short \
	        +seed=$(SEED) > $$log 2>&1; \
	    if grep -q "^FAIL tb_top" $$log && grep -q "error: .*$$text" $$log; then \
	        echo "harness: fault $$fault caught: $$(grep -m1 "error: .*$$text" $$log | sed 's/^ *//')"; \
	    else echo "FAIL harness: fault $$fault not caught"; exit 1; fi; \
	done; echo "PASS harness"

# Page-side mutants: one simulator with every mutant behind +mutant=<n>, each run must fail
MUTANT_DIR := $(BUILD)/mutants
MUTANT_SIM := $(MUTANT_DIR)/Vtb_top
MUTANT_SRC := $(MUTANT_DIR)/src/rme_line_sequencer.v $(MUTANT_DIR)/src/rme_trace_capture.v
MUTANT_FILES := $(filter-out %/rme_line_sequencer.v %/rme_trace_capture.v,$(FPGA) $(RTL)) $(MUTANT_SRC)

$(MUTANT_SRC): $(ROOT)/tb/top/page_mutants.py $(ROOT)/rtl/bandstore/rme_line_sequencer.v $(ROOT)/fpga/trace/rme_trace_capture.v
	python3 $(ROOT)/tb/top/page_mutants.py write --root $(ROOT) --out $(MUTANT_DIR)/src

$(MUTANT_SIM): $(TB_SV) $(TB_CPP) $(MUTANT_FILES) $(ROOT)/tb/top/registers.svh $(NETWORK) $(MODEL_LIB) \
               $(ROOT)/tb/top/scenarios_page.svh $(ROOT)/tb/top/harness_page.cpp
	@echo "build: Verilator, page mutants"
	mkdir -p $(MUTANT_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(MUTANT_DIR) -o Vtb_top $(TB_SV) $(MUTANT_FILES) $(TB_CPP) $(MODEL_LIB) \
	    > $(MUTANT_DIR)/build.log 2>&1 || (grep -E "%Error|error:" $(MUTANT_DIR)/build.log | head -40; false)

page_mutants: cases
	@test "$(DUT)" = real || (echo "FAIL page_mutants: needs the real subsystem"; false)
	@$(MAKE) --no-print-directory $(MUTANT_SIM)
	@python3 $(ROOT)/tb/top/page_mutants.py run --sim $(MUTANT_SIM) --cases $(BUILD)/cases --logs $(BUILD)/logs \
	    --seed $(SEED) --jobs $(CI_JOBS) $(if $(MUTANTS),--only $(MUTANTS))

clean_build:
	rm -rf $(BUILD)/real $(BUILD)/stub $(BUILD)/logs

# Capture phase drift across a page at the budgets, with the drift runs' narrow eye.
# drift_hop prints the bytes budget page alone and drifts 400 ps across it through one
# slot hop. drift_swing starts further from the tap end, so that the hop comes at the
# end of the drift, and drifts 120 ps back across the clock budget page. drift_lane
# drifts across the lane cycle budget page, whose band 2 waits for lane room, and
# drift_lane_late does the same from 20 ps further out. These four are in ci. drift_two_hops, outside ci, drifts 240 ps back and must hop back.
DRIFT_EYE   := +tap_ps=20 +aperture_ps=300 +dq_aperture_ps=4000 +dcd_ps=100 +jitter_ps=100
DRIFT_HOP   := +delay_ps=32600 +drift_ps=-400 +drift_page=4 +drift_first_page=4 +drift_last_page=4 \
               +drift_hop_printing $(DRIFT_EYE)
DRIFT_SWING := +delay_ps=32760 +drift_ps=-400 +drift_page=4 +drift_first_page=4 +drift_last_page=5 \
               +drift_max_hops=2 $(DRIFT_EYE)
DRIFT_LANE  := +drift_ps=-400 +drift_page=1 +drift_first_page=1 +drift_last_page=2 $(DRIFT_EYE)
DRIFT_RUNS  := drift_hop drift_swing drift_lane drift_lane_late drift_two_hops

.PHONY: drift drift_sparse $(DRIFT_RUNS) $(addsuffix _run,$(DRIFT_RUNS) drift_sparse)

$(SIM) $(MUTANT_SIM): $(ROOT)/tb/top/scenarios_drift.svh $(ROOT)/tb/top/scenarios_memory.svh
$(SIM) $(MUTANT_SIM) $(FULL_SIM): $(ROOT)/tb/top/socket_mode.svh $(ROOT)/tb/top/harness_socket.cpp
$(SIM) $(MUTANT_SIM) $(FULL_SIM): $(ROOT)/tb/top/scenarios_status.svh $(ROOT)/tb/top/harness_status.cpp

drift:
	@failed=""; for name in $(DRIFT_RUNS) drift_sparse; do \
	    $(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	echo "drift: $(words $(DRIFT_RUNS) drift_sparse) runs, failed:$${failed:- none}"; \
	test -z "$$failed"

$(DRIFT_RUNS): $(SIM) $(BUILD)/cases/budget_limit/lines.bin
	@$(MAKE) --no-print-directory $@_run; status=$$?; \
	    grep -E "^(drift|band finish|band [0-9]+ finished)" $(BUILD)/logs/$@.log | sed "s/^/$@: /"; \
	    exit $$status

drift_hop_run:
	$(call run,drift_hop,drift_hop,budget_limit,$(DRIFT_HOP) +form_lead_lines=8,900)

drift_swing_run:
	$(call run,drift_swing,drift_swing,budget_limit,$(DRIFT_SWING) +drift_back_ps=120 +form_lead_lines=8,900)

drift_two_hops_run:
	$(call run,drift_two_hops,drift_two_hops,budget_limit,$(DRIFT_SWING) +drift_back_ps=240 +drift_min_hops=2 +form_lead_lines=8,900)

drift_lane_run:
	$(call run,drift_lane,drift_lane,budget_limit,$(DRIFT_LANE) +delay_ps=32440 +drift_hop_printing +form_lead_lines=8,900)

# drift_lane started 20 ps further from the tap end, where the hop falls in band 2 of
# page 1 again with the read hold; drift_lane itself stays as the listed miss
drift_lane_late_run:
	$(call run,drift_lane_late,drift_lane,budget_limit,$(DRIFT_LANE) +delay_ps=32460 +drift_hop_printing +form_lead_lines=8,900)

# Known miss outside ci: started 40 ps nearer the tap end than drift_lane, the phase
# reaches tap 127 on page 1, whose 94 reads cannot give the 8 spaced moves past the
# end before the delay has run 300 ps further, so page 2's header fails its check
# and the page is refused. Every error must come from the refused page.
SPARSE_MISS_ERROR := (page not admitted|time-out printing page 2|LAST_PAGE 0x[0-9a-f]+, expected page 2 spoiled 0|page 2: lines missing, left 0 and right 0 of 24 received|page 2: no page done status frame)

drift_sparse: $(SIM) $(BUILD)/cases/budget_limit/lines.bin
	@$(MAKE) --no-print-directory drift_sparse_run || true
	@log=$(BUILD)/logs/drift_sparse.log; \
	    grep -E "^(drift|  status frame)" $$log | sed "s/^/drift_sparse: /"; \
	    result=$$(grep -hE "^(PASS|FAIL) tb_top" $$log 2>/dev/null | tail -1); \
	    [ -n "$$result" ] || result="FAIL tb_top drift_sparse: no result line"; \
	    errors=$$(echo "$$result" | sed -n 's/^FAIL tb_top drift_sparse: \([0-9]*\) errors$$/\1/p'); \
	    known=$$(grep -cE "^  error: $(SPARSE_MISS_ERROR)" $$log); \
	    case "$$result" in \
	        PASS*) echo "FAIL tb_top drift_sparse: listed as a known miss but passed"; exit 1;; \
	        *) if [ -n "$$errors" ] && [ "$$errors" = "$$known" ]; then \
	               echo "MISS tb_top drift_sparse: known miss, $${result#FAIL tb_top }"; \
	           else echo "$$result (known miss with other errors)"; exit 1; fi;; \
	    esac

drift_sparse_run:
	$(call run,drift_sparse,drift_sparse,budget_limit,$(DRIFT_LANE) +delay_ps=32480 +form_lead_lines=8,900)
