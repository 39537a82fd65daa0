# rme_host package checks

PYTHON ?= python3
BUILD  ?= $(abspath ../build)
VENV   ?= $(BUILD)/host-venv
DOC    ?= $(abspath ../doc)
TABLES_OUT = $(BUILD)/host-tables

.PHONY: ci test tables tables-check import-check venv rate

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
