# rdoq transfer comparison and latency check

# release 1.3's RTL, committed with its MANIFEST
COMPARE_REFERENCE ?= tests/reference/release13_rtl

# the clk period that sign-off gives the bench, the same on both sides
COMPARE_PERIOD_NS ?= 1.000

COMPARE_JOBS ?= 4
COMPARE_TIMEOUT ?= 600
COMPARE_DIR := build/compare
COMPARE_PATCH ?= tests/cases/compare/complete_outside_window.patch
COMPARE_STAGES_PATCH ?= tests/cases/compare/added_stages.patch
LATENCY_MEASURED := $(COMPARE_DIR)/transfer/latency_new.json
LATENCY_DOC := doc/interface.rst

port_compare = python3 scripts/port_compare.py --reference $(COMPARE_REFERENCE) --sim "$(COMPARE_SIM)" \
    --period-ns "$(COMPARE_PERIOD_NS)" --models $(CELL_MODELS) --recorder scripts/port_recorder.sv \
    --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT)

# A run at another period moves every crossing alignment, so the period
# must be given on purpose, never taken from a default of the bench.
compare_period = @test -n "$(strip $(COMPARE_PERIOD_NS))" || { \
    echo "$@: FAIL COMPARE_PERIOD_NS is empty: give the clk period in ns that sign-off gives the bench"; exit 1; }

.PHONY: port-compare port-compare-selftest latency-check latency-check-selftest reference-rtl reference-rtl-check

# copy a release's RTL out of git, in a clone that holds its commit
reference-rtl:
	@test -n "$(REFERENCE_COMMIT)" -a -n "$(REFERENCE_RELEASE)" || { \
	    echo "reference-rtl: give REFERENCE_COMMIT, the release's commit, and REFERENCE_RELEASE"; exit 1; }
	python3 scripts/reference_rtl.py write --commit $(REFERENCE_COMMIT) --release $(REFERENCE_RELEASE) \
	    --out tests/reference/release$(subst .,,$(REFERENCE_RELEASE))_rtl

# every reference folder in use must equal its MANIFEST
reference-rtl-check:
	@for folder in $(sort $(COMPARE_REFERENCE) $(ACS_REFERENCE)); do \
	    python3 scripts/reference_rtl.py check $$folder || exit 1; \
	done

# every bench run on release 1.3 and on the new RTL, transfer by transfer
port-compare: cell-models reference-rtl-check
	$(compare_period)
	@mkdir -p $(COMPARE_DIR)
	$(port_compare) --work $(COMPARE_DIR)/transfer 2>&1 | tee $(COMPARE_DIR)/port_compare.log

# a changed copy of the new RTL must fail with a difference, and one with
# added stages alone must pass
port-compare-selftest: cell-models reference-rtl-check
	$(compare_period)
	@mkdir -p $(COMPARE_DIR)
	@log=$(COMPARE_DIR)/port_compare_selftest.log; \
	echo "port-compare-selftest: $(COMPARE_PATCH) must differ"; \
	$(port_compare) --work $(COMPARE_DIR)/selftest --patch $(COMPARE_PATCH) 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "port-compare-selftest: FAIL the changed RTL was not caught (see $$log)"; exit 1; fi; \
	if ! grep -qE "^port-compare: FAIL [^ ]+: differs in " $$log; then \
	    echo "port-compare-selftest: FAIL the comparison failed without reporting a difference (see $$log)"; exit 1; fi; \
	if grep -E "^port-compare: FAIL" $$log | grep -vqE "^port-compare: FAIL [^ ]+: differs in "; then \
	    echo "port-compare-selftest: FAIL a run failed for another reason than a difference (see $$log)"; exit 1; fi; \
	changed="$$(grep -cE '^port-compare: .* new: BENCH PASS' $$log) bench runs pass on the changed copy, $$(grep -E '^port-compare: FAIL [^ ]+: differs in ' $$log | cut -d' ' -f3 | sort -u | wc -l) runs differ"; \
	log=$(COMPARE_DIR)/port_compare_stages.log; \
	echo "port-compare-selftest: $(COMPARE_STAGES_PATCH) must pass"; \
	if ! $(port_compare) --work $(COMPARE_DIR)/stages --patch $(COMPARE_STAGES_PATCH) > $$log 2>&1; then \
	    grep -E "^port-compare: FAIL" $$log | head -5; \
	    echo "port-compare-selftest: FAIL the copy with added stages differs or fails (see $$log)"; exit 1; fi; \
	echo "port-compare-selftest: pass, $$changed; the copy with added stages is equal ($$(tail -1 $$log | sed 's/^port-compare: //'))"

# measured latencies of the new RTL against the interface document
latency-check: port-compare
	python3 scripts/latency_check.py --doc $(LATENCY_DOC) --measured $(LATENCY_MEASURED)

# the check must fail on every bound made one cycle tighter in a copy of the table
latency-check-selftest:
	@test -f $(LATENCY_MEASURED) || $(MAKE) --no-print-directory port-compare
	python3 scripts/latency_check.py --doc $(LATENCY_DOC) --measured $(LATENCY_MEASURED) \
	    --selftest $(COMPARE_DIR)/latency_selftest

# Survivors of sign-off's mutant draws that no port shows: each change,
# applied to a copy of the RTL, must give the same transfers as release
# 1.3's RTL in every bench run, as the RTL itself does.
SURVIVOR_PATCHES := $(sort $(wildcard tests/cases/survivors/*.patch))

.PHONY: survivor-compare
survivor-compare: cell-models reference-rtl-check
	$(compare_period)
	@mkdir -p $(COMPARE_DIR)/survivors
	@test -n "$(SURVIVOR_PATCHES)" || { echo "survivor-compare: FAIL no patch in tests/cases/survivors"; exit 1; }
	@failed=0; for patch in $(SURVIVOR_PATCHES); do \
	    name=$$(basename $$patch .patch); log=$(COMPARE_DIR)/survivors/$$name.log; \
	    echo "survivor-compare: $$name"; \
	    if $(port_compare) --work $(COMPARE_DIR)/survivors/$$name --patch $$patch > $$log 2>&1; then \
	        echo "survivor-compare: $$name equal ($$(tail -1 $$log | sed 's/^port-compare: //'))"; \
	    else grep -E "^port-compare: FAIL" $$log | head -3; \
	        echo "survivor-compare: FAIL $$name differs or fails (see $$log)"; failed=1; fi; \
	done; test $$failed -eq 0
