# Line coverage builds of the testbenches

# Build with line coverage in its own folder, so the normal build stays as it is:
#   make COVERAGE=1 COVERAGE_DIR=<data folder> test
# Every Verilator run first leaves <run>.expected beside the data file it must
# write, so that scripts/coverage_report.py can tell a missing file from a run
# that was never made.
ifeq ($(COVERAGE),1)
ifeq ($(COVERAGE_DIR),)
$(error COVERAGE=1 needs COVERAGE_DIR)
endif
override BUILD := $(BUILD)/coverage
COVERAGE_FLAGS := --coverage-line
coverage_unit = $(COVERAGE_DIR)/$(notdir $(CURDIR))
coverage_mark = mkdir -p $(coverage_unit) && touch $(coverage_unit)/$(1).expected &&
coverage_file = +verilator+coverage+file+$(coverage_unit)/$(1).dat
else
COVERAGE_FLAGS :=
coverage_mark =
coverage_file =
endif
