# rdoq project checks

CHECKS_DIR := build/checks
CHECK_THREADS := 3
SIGNOFF_OUT ?= build/signoff/full

# layout under check
# The final layout by default. For the placed design, give
# CHECK_RESULTS=<folder> CHECK_STAGE=3_place CHECK_SPEF= to time it with
# parasitics estimated from placement.
CHECK_RESULTS ?= $(RESULTS_DIR)
CHECK_STAGE ?= 6_final
CHECK_NETLIST ?= $(CHECK_RESULTS)/$(CHECK_STAGE).v
CHECK_DEF ?= $(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_ODB ?= $(CHECK_RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

SRAM_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
CELL_MODELS := $(CHECKS_DIR)/cells/cells.v
SLVT_LIMIT_PCT := 25
CHECK_LOGS := $(CHECKS_DIR)/logs


CHECKS := check-scan check-reset check-slvt check-loop check-outline check-spares

.PHONY: checks signoff checks-selftest cell-models timing-classes $(CHECKS) check-spares-placed spares-selftest spares-rule-selftest

# cell models from the slow corner's Liberty
cell-models:
	@$(STAGE) cell-models --keys $(CHECKS_DIR)/keys --log $(CHECK_LOGS)/cell_models.log \
	    --in scripts/cell_models.py $(SLOW_LIB_FILES) --out $(CELL_MODELS) \
	    -- python3 scripts/cell_models.py --out $(CHECKS_DIR)/cells $(SLOW_LIB_FILES)

# scan shift through every chain
check-scan: cell-models
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --cells $(CELL_MODELS) --models $(SRAM_MODELS) \
	    --work $(CHECKS_DIR)/scan --jobs $(CHECK_THREADS) 2>&1 | tee $(CHECK_LOGS)/scan.log

# control outputs known after the minimum resets
check-reset: cell-models
	@mkdir -p $(CHECK_LOGS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" CELL_MODELS=$(CELL_MODELS) \
	    scripts/reset_known.sh $(CHECKS_DIR)/reset $(RESET_PATCH) 2>&1 | tee $(CHECK_LOGS)/reset.log

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST) --limit $(SLVT_LIMIT_PCT) 2>&1 | tee $(CHECK_LOGS)/slvt.log

# trellis loop at the slow corner
check-loop:
	@mkdir -p $(CHECK_LOGS)
	LOOP_DESIGN=$(CHECK_DEF) LOOP_SPEF=$(CHECK_SPEF) LOOP_REPORT=$(CHECKS_DIR)/loop.rpt \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/loop_timing.tcl 2>&1 | tee $(CHECK_LOGS)/loop.log
	@grep -q "^loop_timing: pass" $(CHECK_LOGS)/loop.log

# setup paths by class at one corner (SS, TT or FF), from sign-off's parasitics
CLASS_CORNER ?= SS
class_libs_SS = $(SLOW_LIB_FILES)
class_libs_FF = $(FAST_LIB_FILES)
class_libs_TT = $(call kit_libs,TT,LVT SLVT)

timing-classes:
	@mkdir -p $(CHECK_LOGS)
	CLASS_DESIGN=$(CHECK_DEF) CLASS_SPEF=$(SIGNOFF_OUT)/parasitics/$(CLASS_CORNER).spef CLASS_CORNER=$(CLASS_CORNER) \
	    CLASS_LIBS="$(class_libs_$(CLASS_CORNER))" CLASS_REPORT=$(CHECKS_DIR)/classes_$(CLASS_CORNER).rpt \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/timing_classes.tcl 2>&1 | tee $(CHECK_LOGS)/classes_$(CLASS_CORNER).log
	@grep -q "^timing_classes: report in" $(CHECK_LOGS)/classes_$(CLASS_CORNER).log

# outline, utilization and pins
# The floorplan check covers the core, utilization, keep-outs and pin sides.
# The outline script adds the die and the pin order of the interface document.
check-outline:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DESIGN=$(CHECK_ODB) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_LOGS)/floorplan.log; \
	floorplan=$$?; \
	python3 scripts/check_outline.py --def $(CHECK_DEF) --interface doc/interface.rst 2>&1 | tee $(CHECK_LOGS)/outline.log; \
	outline=$$?; \
	test $$floorplan -eq 0 -a $$outline -eq 0

# spare cells
# The final layout is held to the spare stage's own result, so that a spare
# that a later stage removed, resized or moved is caught.
SPARE_REFERENCE ?= $(CHECK_RESULTS)/3_spares.def
SPARE_PLACED ?= $(CHECK_RESULTS)/3_place.def
spare_rule = --pitch "$(SPARE_PITCH)" --reach "$(SPARE_REACH_X) $(SPARE_REACH_Y)" --halo $(MACRO_HALO) \
    --unit-groups $(SPARE_UNIT_GROUPS) --margin $(SPARE_MARGIN)
check_spares = python3 scripts/check_spares.py --lef $(SC_LEF) $(MACRO_LEF) --cells "$(SPARE_CELLS)" \
    --tie $(SPARE_TIE) --placed $(SPARE_PLACED) $(spare_rule)

check-spares:
	@mkdir -p $(CHECK_LOGS)
	$(check_spares) --def $(CHECK_DEF) --reference $(SPARE_REFERENCE) --stage final \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --report $(CHECKS_DIR)/spares.rpt 2>&1 | tee $(CHECK_LOGS)/spares.log

# spare cells before the chains are stitched
check-spares-placed: spares
	@mkdir -p $(CHECK_LOGS)
	$(check_spares) --def $(SPARE_REFERENCE) --stage placed \
	    --report $(CHECKS_DIR)/spares_placed.rpt 2>&1 | tee $(CHECK_LOGS)/spares_placed.log

# the spare rule on moved placements
# The rule runs on the placed layout moved in several ways, and each result
# is judged as the spare check judges groups. Release 1.1's fixed grid must
# fail on at least one of them, or the cases cannot tell a bad rule.
spares-rule-selftest: place
	@mkdir -p $(CHECK_LOGS)
	python3 scripts/spare_rule_test.py --def $(SPARE_PLACED) --lef $(SC_LEF) $(MACRO_LEF) --cells "$(SPARE_CELLS)" \
	    --tie $(SPARE_TIE) $(spare_rule) --report $(CHECKS_DIR)/spare_rule.rpt 2>&1 | tee $(CHECK_LOGS)/spare_rule.log

# every check, each run even when another fails
checks:
	@passed=""; failed=""; \
	for check in $(CHECKS); do \
	    echo "checks: $$check"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then passed="$$passed $$check"; \
	    else failed="$$failed $$check"; fi; \
	    echo "checks: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "checks passed:$${passed:- none}"; \
	echo "checks failed:$${failed:- none}"; \
	test -z "$$failed"

# full sign-off from the sources
# Stages whose inputs are unchanged keep their results. Run clean-flow first
# to build every layout result again. The hand-off views are built after the
# sign-off run from the same final database, each model with that run's
# extraction of its own corner, and then read back.
SIGNOFF_FLAGS ?= --release
SIGNOFF_VIEWS = HANDOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics HANDOFF_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

signoff:
	@failed=""; \
	echo "signoff: building the layout and its GDS"; \
	$(MAKE) --no-print-directory gds || failed="$$failed layout"; \
	echo "signoff: running the sign-off command"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	echo "signoff: running the project's checks"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	echo "signoff: building the hand-off views and pictures from the signed-off database"; \
	$(MAKE) --no-print-directory handoff pictures $(SIGNOFF_VIEWS) || failed="$$failed views"; \
	echo "signoff: reading the views back"; \
	$(MAKE) --no-print-directory handoff-check $(SIGNOFF_VIEWS) || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory handoff-selftest $(SIGNOFF_VIEWS) || failed="$$failed handoff-selftest"; \
	echo "signoff: comparing the abstract's pins and the pin order with the reference in $(HANDOFF_REFERENCE)"; \
	$(MAKE) --no-print-directory handoff-compare || failed="$$failed handoff-compare"; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# bad inputs
# Each bad input must fail its check with the fault that it carries.
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CASES := tests/cases/checks

checks-selftest: cell-models
	@mkdir -p $(SELFTEST_DIR)
	@missed=0; \
	expect() { \
	    name=$$1; pattern=$$2; shift 2; \
	    log=$(SELFTEST_DIR)/$$name.log; \
	    echo "selftest: $$name"; \
	    if "$$@" > $$log 2>&1; then echo "  not caught (see $$log)"; missed=$$((missed + 1)); \
	    elif ! grep -qE "$$pattern" $$log; then echo "  failed without the expected fault (see $$log)"; missed=$$((missed + 1)); \
	    else grep -E "$$pattern" $$log | head -3 | sed 's/^/  /'; fi; \
	}; \
	python3 $(CASES)/scan_cut.py $(CHECK_NETLIST) $(SELFTEST_DIR)/scan_cut.v; \
	expect scan_cut "^FAIL chain [0-9]+ breaks" \
	    python3 scripts/scan_shift.py --netlist $(SELFTEST_DIR)/scan_cut.v --cells $(CELL_MODELS) \
	    --models $(SRAM_MODELS) --work $(SELFTEST_DIR)/scan_cut --jobs $(CHECK_THREADS); \
	python3 $(CASES)/scan_enable_low.py $(CHECK_NETLIST) $(SELFTEST_DIR)/scan_enable_low.v; \
	expect scan_enable_low "^FAIL chain [0-9]+: " \
	    python3 scripts/scan_shift.py --netlist $(SELFTEST_DIR)/scan_enable_low.v --cells $(CELL_MODELS) \
	    --models $(SRAM_MODELS) --work $(SELFTEST_DIR)/scan_enable_low --jobs $(CHECK_THREADS); \
	expect reset_dropped "FAIL at .*apb_pslverr x" \
	    env FOUR_STATE_SIM="$(FOUR_STATE_SIM)" CELL_MODELS=$(CELL_MODELS) \
	    scripts/reset_known.sh $(SELFTEST_DIR)/reset_dropped $(CASES)/reset_dropped.patch; \
	python3 $(CASES)/slvt_over.py $(CHECK_NETLIST) $(SELFTEST_DIR)/slvt_over.v; \
	expect slvt_over "^slvt_share: FAIL .* is over" \
	    python3 scripts/slvt_share.py --netlist $(SELFTEST_DIR)/slvt_over.v --limit $(SLVT_LIMIT_PCT); \
	expect loop_period_500ps "FAIL [1-9][0-9]* pairs without positive slack" \
	    env LOOP_DESIGN=$(CHECK_DEF) LOOP_SPEF=$(CHECK_SPEF) LOOP_EXTRA=$(CASES)/loop_period_500ps.tcl \
	    LOOP_REPORT=$(SELFTEST_DIR)/loop_period_500ps.rpt \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/loop_timing.tcl; \
	expect loop_terms_late "FAIL [1-9][0-9]* paths from the ACS term registers without positive slack" \
	    env LOOP_DESIGN=$(CHECK_DEF) LOOP_SPEF=$(CHECK_SPEF) LOOP_EXTRA=$(CASES)/loop_terms_late.tcl \
	    LOOP_REPORT=$(SELFTEST_DIR)/loop_terms_late.rpt \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/loop_timing.tcl; \
	expect loop_multicycle "FAIL .*, [1-9][0-9]* under exceptions" \
	    env LOOP_DESIGN=$(CHECK_DEF) LOOP_SPEF=$(CHECK_SPEF) LOOP_EXTRA=$(CASES)/loop_multicycle.tcl \
	    LOOP_REPORT=$(SELFTEST_DIR)/loop_multicycle.rpt \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/loop_timing.tcl; \
	python3 $(CASES)/pins_swapped.py $(CHECK_DEF) $(SELFTEST_DIR)/pins_swapped.def; \
	expect pins_swapped "^  (coef|res)_data\[[0-9]+\] is out of order" \
	    python3 scripts/check_outline.py --def $(SELFTEST_DIR)/pins_swapped.def --interface doc/interface.rst; \
	if [ $$missed -ne 0 ]; then echo "selftest: $$missed bad inputs not caught"; exit 1; fi; \
	echo "selftest: every bad input was caught"

# damaged spares
# Each fault is applied to the final layout in memory and must fail the
# check with its own line. The layout's other faults do not count.
SPARE_SELFTEST := $(CHECKS_DIR)/spares_selftest

spares-selftest:
	@mkdir -p $(SPARE_SELFTEST); \
	missed=0; \
	expect() { \
	    name=$$1; pattern=$$2; \
	    log=$(SPARE_SELFTEST)/$$name.log; \
	    echo "spares-selftest: $$name"; \
	    if $(check_spares) --def $(CHECK_DEF) --reference $(SPARE_REFERENCE) --stage final --damage $$name \
	        --report $(SPARE_SELFTEST)/$$name.rpt > $$log 2>&1; then \
	        echo "  not caught (see $$log)"; missed=$$((missed + 1)); \
	    elif ! grep -qE "$$pattern" $$log; then echo "  failed without the expected fault (see $$log)"; missed=$$((missed + 1)); \
	    else grep -E "^check_spares: damage" $$log | sed 's/^/  /'; grep -E "$$pattern" $$log | head -3 | sed 's/^/  caught: /'; fi; \
	}; \
	expect removed "^FAIL spare_[0-9]+_[a-z0-9]+_[0-9]+ is missing against the reference"; \
	expect resized "^FAIL spare_[0-9]+_[a-z0-9]+_[0-9]+ is [A-Za-z0-9_]+, the reference has "; \
	expect moved "^FAIL spare_[0-9]+_[a-z0-9]+_[0-9]+ is at .*, the reference has "; \
	expect group_moved "^FAIL spare_[0-9]+ lies [0-9.]+, [0-9.]+ um off its site"; \
	expect kind_missing "^FAIL spare_[0-9]+ holds 0 of kind "; \
	expect untied "^FAIL spare_[0-9]+_[a-z0-9]+_[0-9]+ [A-Z0-9]+ is on .*, not spare_[0-9]+_low"; \
	expect output_loaded "^FAIL spare_[0-9]+_[a-z0-9]+_[0-9]+ [A-Z0-9]+ drives [1-9][0-9]* loads"; \
	expect clock_open "^FAIL spare_[0-9]+_flop_[0-9]+ CLK does not reach clk or pclk"; \
	log=$(SPARE_SELFTEST)/used_list.log; \
	echo "spares-selftest: used_list"; \
	if $(check_spares) --def $(CHECK_DEF) --reference $(SPARE_REFERENCE) --stage final \
	    --used $(CASES)/spares_used_bad.txt --report $(SPARE_SELFTEST)/used_list.rpt > $$log 2>&1; then \
	    echo "  not caught (see $$log)"; missed=$$((missed + 1)); \
	elif ! grep -q "^FAIL spare_05_nand2_0 is listed as used, but its A is on spare_05_low" $$log || \
	     ! grep -q "^FAIL spare_99_inv_0 is listed as used and is no spare" $$log; then \
	    echo "  failed without the expected faults (see $$log)"; missed=$$((missed + 1)); \
	else grep -E "^FAIL spare_(05|99)" $$log | head -3 | sed 's/^/  caught: /'; fi; \
	if [ $$missed -ne 0 ]; then echo "spares-selftest: $$missed faults not caught"; exit 1; fi; \
	echo "spares-selftest: every fault was caught"
