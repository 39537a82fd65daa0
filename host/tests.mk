# Host software tests against the RTL and planted faults, included by host/Makefile

TOPTB     ?= $(BUILD)/toptb
COSIM_SIM := $(TOPTB)/real/Vtb_top
COSIM_LOG := $(TOPTB)/logs

# Longest first, four side by side
COSIM_RUNS := print_twice stall core_reset trace budget_over starved_lane
COSIM_JOBS ?= 4

# Runs that fail on a known fault: reported as MISS, never as a pass. Each has its
# expected failure text in COSIM_MISS_ERROR_<run>, and a known miss that fails
# otherwise still fails.
COSIM_KNOWN_MISS :=

.PHONY: cosim cosim-build mutants $(addprefix cosim_,$(COSIM_RUNS))

ci: cosim mutants

cosim-build:
	$(MAKE) --no-print-directory -C ../tb/top BUILD=$(TOPTB) JOBS=$(COSIM_JOBS) socket_build \
	    $(TOPTB)/cases/starved_lane/lines.bin

cosim: cosim-build
	@rm -f $(addprefix $(COSIM_LOG)/cosim_,$(addsuffix .log,$(COSIM_RUNS)))
	@$(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) -k -j$(COSIM_JOBS) $(addprefix cosim_,$(COSIM_RUNS)) || true
	@printf '%s\n' $(foreach run,$(COSIM_KNOWN_MISS),'$(run) $(COSIM_MISS_ERROR_$(run))') > $(COSIM_LOG)/cosim_known.txt
	@echo "cosim summary:"; failed=0; \
	for name in $(COSIM_RUNS); do \
	    log=$(COSIM_LOG)/cosim_$$name.log; \
	    result=$$(grep -hE "^(PASS|FAIL) cosim" $$log 2>/dev/null | tail -1); \
	    [ -n "$$result" ] || result="FAIL cosim $$name: no result line"; \
	    if echo " $(COSIM_KNOWN_MISS) " | grep -q " $$name "; then \
	        case "$$result" in \
	            PASS*) echo "FAIL cosim $$name: listed in COSIM_KNOWN_MISS but passed"; failed=1;; \
	            *) pattern=$$(sed -n "s/^$$name //p" $(COSIM_LOG)/cosim_known.txt); \
	               if [ -n "$$pattern" ] && echo "$$result" | grep -qF "FAIL cosim $$name: $$pattern"; then \
	                   echo "MISS cosim $$name: known miss, $${result#FAIL cosim $$name: }"; \
	               else echo "$$result (known miss with another error)"; failed=1; fi;; \
	        esac; \
	    else \
	        echo "$$result"; case "$$result" in PASS*) ;; *) failed=1;; esac; \
	    fi; \
	done; \
	test $$failed -eq 0

$(addprefix cosim_,$(COSIM_RUNS)): cosim_%:
	@mkdir -p $(COSIM_LOG)
	@echo "cosim: $* started"
	@timeout 900 $(PYTHON) tests/cosim.py $* --sim $(COSIM_SIM) --build $(TOPTB) > $(COSIM_LOG)/cosim_$*.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then echo "FAIL cosim $*: wall-clock time-out" >> $(COSIM_LOG)/cosim_$*.log; fi; \
	    grep -E "^(PASS|FAIL) cosim|error:|simulated in" $(COSIM_LOG)/cosim_$*.log | sed "s/^/cosim_$*: /"; \
	    exit $$status

mutants:
	$(PYTHON) tests/mutants.py check
