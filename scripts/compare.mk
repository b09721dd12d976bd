# rdoq port comparison

COMPARE_REFERENCE ?= c1fe3b3
COMPARE_JOBS ?= 4
COMPARE_TIMEOUT ?= 600
COMPARE_DIR := build/compare
COMPARE_PATCH ?= tests/cases/compare/result_idle_load.patch

port_compare = python3 scripts/port_compare.py --reference $(COMPARE_REFERENCE) --sim "$(COMPARE_SIM)" \
    --models $(CELL_MODELS) --recorder scripts/port_recorder.sv --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT)

.PHONY: port-compare port-compare-selftest

# every bench run on the reference and the new RTL, every output in every cycle
port-compare: cell-models
	@mkdir -p $(COMPARE_DIR)
	$(port_compare) --work $(COMPARE_DIR)/port 2>&1 | tee $(COMPARE_DIR)/port_compare.log

# a changed copy of the new RTL must fail with a difference
# Every bench run must still pass on the changed copy, so the case shows a
# change that only the comparison sees.
port-compare-selftest: cell-models
	@mkdir -p $(COMPARE_DIR)
	@log=$(COMPARE_DIR)/port_compare_selftest.log; \
	echo "port-compare-selftest: $(COMPARE_PATCH)"; \
	$(port_compare) --work $(COMPARE_DIR)/selftest --patch $(COMPARE_PATCH) 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "port-compare-selftest: FAIL the changed RTL was not caught (see $$log)"; exit 1; fi; \
	if ! grep -qE "^port-compare: FAIL .* differs at (clk|pclk) cycle" $$log; then \
	    echo "port-compare-selftest: FAIL the comparison failed without reporting a difference (see $$log)"; exit 1; fi; \
	if grep -E "^port-compare: FAIL" $$log | grep -vqE "differs at (clk|pclk) cycle"; then \
	    echo "port-compare-selftest: FAIL a run failed for another reason than a difference (see $$log)"; exit 1; fi; \
	echo "port-compare-selftest: pass, $$(grep -cE '^port-compare: .* new: BENCH PASS' $$log) bench runs pass on the changed copy, $$(grep -cE '^port-compare: FAIL .* differs at' $$log) differ at the ports"
