# rme_host package checks

PYTHON ?= python3
BUILD  ?= $(abspath ../build)
VENV   ?= $(BUILD)/host-venv
DOC    ?= $(abspath ../doc)
TABLES_OUT = $(BUILD)/host-tables

.PHONY: ci test tables tables-check import-check venv rate transcripts

ci: test tables-check import-check
	@echo "PASS host ci"

test:
	$(PYTHON) tools/run_tests.py

# Regenerate the tables from the documents into the repository
tables:
	$(PYTHON) tools/gen_tables.py --doc $(DOC)

tables-check:
	@rm -rf $(TABLES_OUT) && mkdir -p $(TABLES_OUT)
	$(PYTHON) tools/gen_tables.py --doc $(DOC) --out $(TABLES_OUT)
	@for name in registers.py probes.py; do \
	    if ! diff -u rme_host/$$name $(TABLES_OUT)/$$name; then \
	        echo "FAIL tables-check: rme_host/$$name differs from the tables of $(DOC), run make -C host tables"; \
	        exit 1; \
	    fi; \
	done
	@echo "PASS tables-check: rme_host/registers.py and rme_host/probes.py match the documents"

# Virtual environment with the pinned pyftdi, made by .ci/run
venv:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/python3 -m pip install --disable-pip-version-check --no-input -q -r requirements.txt

import-check:
	@if [ ! -x $(VENV)/bin/python3 ]; then \
	    echo "FAIL import-check: $(VENV) is missing, run make -C host venv"; exit 1; \
	fi
	$(VENV)/bin/python3 tools/import_check.py

# Sender frame rate over a veth pair in a network namespace of its own, as root, outside CI
rate:
	$(PYTHON) tools/sender_rate.py

# The co-simulation runs whose transcripts the host software and bring-up guides show,
# outside CI, about four minutes after make -C tb/top socket_build (the VCD goes to
# build/page.vcd of the repository)
TRANSCRIPTS = $(BUILD)/host-transcripts

transcripts:
	@mkdir -p $(TRANSCRIPTS)
	cd .. && $(PYTHON) host/tools/cosim_transcript.py --name tr_bringup --cases short \
	    "0:id" "0:clocks" "0:read STATUS" "0:read MAC_RX_FRAMES" "0:read HYPERRAM_STATUS" \
	    "0:download tests/cases/short" "0:read ACCEPTED" "0:read MAC_RX_FRAMES" \
	    "0:trace --mask 0x80000 --value 0x80000 --post 4096 --arm-only" "0:print tests/cases/short" \
	    "0:read LINES_SENT" "0:read MAX_LATENCY" \
	    "0:trace --read-only --vcd build/page.vcd" > $(TRANSCRIPTS)/bringup.txt 2>&1 & \
	cd .. && $(PYTHON) host/tools/cosim_transcript.py --name tr_budget --cases budget_over \
	    "1:print build/toptb/cases/budget_over" "0:events" > $(TRANSCRIPTS)/budget.txt 2>&1; \
	status=$$?; wait $$! || status=1; \
	tail -n 3 $(TRANSCRIPTS)/bringup.txt $(TRANSCRIPTS)/budget.txt; exit $$status

# Co-simulation and planted faults
include tests.mk
