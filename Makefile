# rdoq block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The kit and the flow's platforms come from the installed flow.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: set it to the installed flow folder, the one that holds platforms/asap7)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7),)
$(error FLOW_HOME is $(FLOW_HOME), which holds no platforms/asap7)
endif

include flow/config.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/compare.mk
include scripts/power_window.mk
include scripts/power.mk

.DEFAULT_GOAL := gds

FLOW_DIR ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF MACRO_NAMES MACRO_LEF MACRO_LIB SLOW_LIB_FILES FAST_LIB_FILES
export DONT_USE_CELLS TIE_CELLS SDC_FILE RTL_FILES THREADS
export DIE_AREA_MAX CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_MARGIN MACRO_GRID MACRO_HALO COST_CHANNEL COEFFICIENT_CHANNEL
export CENTRE_COLUMN SURVIVOR_CHANNEL SURVIVOR_OFFSET PIN_LAYER TAP_CELL TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY ACS_REGION_DENSITY SLVT_SLACK PNR_DONT_USE SCAN_FLOP SCAN_CHAINS SCAN_BAND ASYNC_INPUTS
export SCAN_TAIL_BUFFER SCAN_TAIL_INVERTER SPARE_CELLS SPARE_TIE SPARE_PITCH SPARE_UNIT_GROUPS SPARE_MARGIN SPARE_REACH_X SPARE_REACH_Y
export LAYOUT_THREADS SETUP_MARGIN HOLD_MARGIN CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW ROUTE_TIME_LIMIT FILL_CELLS
export FINAL_SOURCE
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export RESULTS_DIR := $(FLOW_DIR)/results
export REPORTS_DIR := $(FLOW_DIR)/reports
export FLOW_HOOKS := $(PNR_HOOKS)
LOGS_DIR := $(FLOW_DIR)/logs

# stage keys
# Each stage runs through scripts/stage.py, which keys it on the content of
# the files it reads, the variables it reads and its command, and runs it
# only when that key differs from the key of its last good run. The stages
# are phony and chained, so every call checks the whole chain.
KEYS_DIR := $(FLOW_DIR)/keys
STAGE := python3 scripts/stage.py
FLOW_STAGE = $(STAGE) $(1) --keys $(KEYS_DIR) --log $(LOGS_DIR)/$(2).log

# stage inputs
# The constraints source the port budget helper of the sign-off command.
SDC_HELPER := /opt/signoff/sdc.tcl
CONSTRAINTS := $(SDC_FILE) $(SDC_HELPER)
CONSTRAINT_VARS := SDC_FILE SIGNOFF_MODE
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
SLOW_VIEWS := $(LEF_FILES) $(SLOW_LIB_FILES) $(MACRO_LIB)
CORNER_VIEWS := $(SLOW_VIEWS) $(FAST_LIB_FILES)
SLOW_VIEW_VARS := TECH_LEF SC_LEF MACRO_LEF SLOW_LIB_FILES MACRO_LIB
CORNER_VIEW_VARS := $(SLOW_VIEW_VARS) FAST_LIB_FILES
WIRE_VALUES := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
hooks = $(foreach hook,$(1),$(FLOW_HOOKS)/$(hook).tcl)
stage_results = $(foreach suffix,odb def v,$(RESULTS_DIR)/$(1).$(suffix))

# Every layout stage from placement on loads a database, reads the
# constraints and sets the wire values through flow/lib.tcl.
LOAD_INPUTS := flow/lib.tcl $(CONSTRAINTS) $(WIRE_VALUES)
LOAD_VARS := $(CONSTRAINT_VARS) PLATFORM_DIR RESULTS_DIR REPORTS_DIR

.PHONY: synth floorplan place spares cts route eco finish gds handoff pictures clean-flow pnr-script check-floorplan test-check-floorplan equiv equiv-final early flow-checks acs-proof acs-proof-selftest acs-timing
.PHONY: handoff-slow handoff-fast handoff-pins handoff-gds handoff-manifest picture-layout picture-placed picture-congestion stages-selftest

# synthesis
synth:
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in design.json"; exit 1; }
	@$(call FLOW_STAGE,synth,1_synth) \
	    --in $(SYNTH_SCRIPT) $(RTL_FILES) $(CONSTRAINTS) $(SLOW_VIEWS) \
	    --env DESIGN_NAME SYNTH_DIR THREADS RTL_FILES DONT_USE_CELLS TIE_CELLS $(SLOW_VIEW_VARS) $(CONSTRAINT_VARS) \
	    --out $(SYNTH_NETLIST) \
	    -- $(SYNTH) $(SYNTH_SCRIPT)

# layout stages
floorplan: synth
	@$(call FLOW_STAGE,floorplan,2_floorplan) \
	    --in flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/lib.tcl $(CONSTRAINTS) \
	        $(SLOW_VIEWS) $(WIRE_VALUES) $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(SYNTH_NETLIST) \
	    --env $(SLOW_VIEW_VARS) $(CONSTRAINT_VARS) PLATFORM_DIR RESULTS_DIR SYNTH_NETLIST DESIGN_NAME \
	        CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_MARGIN MACRO_GRID MACRO_HALO COST_CHANNEL \
	        COEFFICIENT_CHANNEL CENTRE_COLUMN SURVIVOR_CHANNEL SURVIVOR_OFFSET PIN_LAYER TAP_CELL TAP_DISTANCE \
	        MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_FLOP \
	    --out $(call stage_results,2_floorplan) \
	    -- $(PNR) flow/floorplan.tcl

place: floorplan
	@$(call FLOW_STAGE,place,3_place) \
	    --in flow/place.tcl flow/scan_stitch.tcl $(LOAD_INPUTS) $(SLOW_VIEWS) $(call hooks,place_reports) \
	        $(RESULTS_DIR)/2_floorplan.odb \
	    --env $(SLOW_VIEW_VARS) $(LOAD_VARS) FLOW_HOOKS THREADS PNR_DONT_USE PLACE_DENSITY ACS_REGION_DENSITY SLVT_SLACK \
	        SCAN_CHAINS SCAN_BAND ASYNC_INPUTS \
	    --out $(call stage_results,3_place) \
	    -- $(PNR) flow/place.tcl

spares: place
	@$(call FLOW_STAGE,spares,3_spares) \
	    --in flow/spares.tcl scripts/spare_sites.py scripts/check_spares.py $(LOAD_INPUTS) $(SLOW_VIEWS) \
	        $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def \
	    --env $(SLOW_VIEW_VARS) $(LOAD_VARS) THREADS MACRO_HALO SPARE_CELLS SPARE_TIE SPARE_PITCH \
	        SPARE_UNIT_GROUPS SPARE_MARGIN SPARE_REACH_X SPARE_REACH_Y \
	    --out $(call stage_results,3_spares) $(RESULTS_DIR)/3_spares.sites \
	    -- $(PNR) flow/spares.tcl

cts: spares
	@$(call FLOW_STAGE,cts,4_cts) \
	    --in flow/cts.tcl $(LOAD_INPUTS) $(CORNER_VIEWS) $(call hooks,cts_options hold_options) $(RESULTS_DIR)/3_spares.odb \
	    --env $(CORNER_VIEW_VARS) $(LOAD_VARS) FLOW_HOOKS LAYOUT_THREADS PNR_DONT_USE CLOCK_WIRE_LAYER \
	        CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
	        SCAN_CHAINS SCAN_TAIL_BUFFER SCAN_TAIL_INVERTER ASYNC_INPUTS \
	    --out $(call stage_results,4_cts) \
	    -- $(PNR) flow/cts.tcl

route: cts
	@$(call FLOW_STAGE,route,5_route) \
	    --in flow/route.tcl $(LOAD_INPUTS) $(CORNER_VIEWS) $(EXTRACTION_RULES) \
	        $(call hooks,route_estimates route_options hold_options) $(RESULTS_DIR)/4_cts.odb \
	    --env $(CORNER_VIEW_VARS) $(LOAD_VARS) FLOW_HOOKS LAYOUT_THREADS PNR_DONT_USE MIN_ROUTING_LAYER \
	        MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ROUTE_TIME_LIMIT FILL_CELLS \
	    --out $(call stage_results,5_route) $(RESULTS_DIR)/5_route.spef \
	    -- $(PNR) flow/route.tcl

eco: route
	@$(call FLOW_STAGE,eco,5_eco) \
	    --in flow/eco.tcl $(LOAD_INPUTS) $(CORNER_VIEWS) $(EXTRACTION_RULES) $(call hooks,route_options hold_options) \
	        $(RESULTS_DIR)/5_route.odb \
	    --env $(CORNER_VIEW_VARS) $(LOAD_VARS) FLOW_HOOKS LAYOUT_THREADS PNR_DONT_USE MIN_ROUTING_LAYER \
	        MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ROUTE_TIME_LIMIT FILL_CELLS \
	    --out $(call stage_results,5_eco) $(RESULTS_DIR)/5_eco.spef \
	    -- $(PNR) flow/eco.tcl

# ECO=0 takes the final database straight from the route.
finish: $(if $(filter 5_eco,$(FINAL_SOURCE)),eco,route)
	@$(call FLOW_STAGE,final,6_final) \
	    --in flow/finish.tcl $(LOAD_INPUTS) $(CORNER_VIEWS) $(EXTRACTION_RULES) $(RESULTS_DIR)/$(FINAL_SOURCE).odb \
	    --env $(CORNER_VIEW_VARS) $(LOAD_VARS) LAYOUT_THREADS FINAL_SOURCE \
	    --out $(call stage_results,6_final) $(RESULTS_DIR)/6_final.sdc $(RESULTS_DIR)/6_final.spef \
	    -- $(PNR) flow/finish.tcl

# GDS
# The merge keeps the cells as instances and the SRAMs as their abstracts.
gds: finish
	@$(call FLOW_STAGE,gds,6_gds) \
	    --in flow/merge_gds.py $(RESULTS_DIR)/6_final.def $(KLAYOUT_TECH) $(LEF_FILES) $(GDS_FILES) \
	    --out $(RESULTS_DIR)/6_final.gds \
	    -- klayout -zz -rd def_file=$(RESULTS_DIR)/6_final.def -rd out_file=$(RESULTS_DIR)/6_final.gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" \
	    -rd black_boxes="$(MACRO_NAMES)" -r flow/merge_gds.py

# views for the integrator
# Each timing model is written in a session of its own corner. The slow one
# also writes the LEF, netlist, parasitics and constraints. The database,
# folders and keys are those of scripts/handoff.mk, the base flow's unless an
# ECO gives its own.
HANDOFF_DATABASE := $(HANDOFF_RESULTS)/$(HANDOFF_STAGE)
HANDOFF_INPUTS := flow/handoff.tcl flow/lib.tcl $(CONSTRAINTS) $(LEF_FILES) $(MACRO_LIB) \
    $(HANDOFF_DATABASE).odb $(HANDOFF_DATABASE).spef
HANDOFF_VARS := TECH_LEF SC_LEF MACRO_LEF MACRO_LIB $(CONSTRAINT_VARS)
HANDOFF_SESSION = env HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) \
    HANDOFF_STAGE=$(HANDOFF_STAGE) RESULTS_DIR=$(HANDOFF_RESULTS) REPORTS_DIR=$(HANDOFF_REPORTS) $(PNR) flow/handoff.tcl
handoff: handoff-manifest

# The manifest holds each view to the files that it was built from.
handoff-manifest: handoff-slow handoff-fast handoff-pins handoff-gds
	@$(call HANDOFF_VIEW_STAGE,handoff-manifest,handoff_manifest) \
	    --in scripts/handoff_manifest.py $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(view)) \
	        $(HANDOFF_REPORTS)/handoff_slow.inputs $(HANDOFF_REPORTS)/handoff_fast.inputs \
	    --out $(HANDOFF_DIR)/MANIFEST \
	    -- python3 scripts/handoff_manifest.py write $(HANDOFF_MANIFEST_ARGS)

handoff-slow: $(HANDOFF_FINAL_TARGET)
	@$(call HANDOFF_VIEW_STAGE,handoff-slow,handoff_slow) \
	    --in $(HANDOFF_INPUTS) $(SLOW_LIB_FILES) $(HANDOFF_SPEF_slow) \
	    --env $(HANDOFF_VARS) SLOW_LIB_FILES \
	    --out $(foreach view,rdoq_slow.lib rdoq.lef rdoq.v rdoq.spef rdoq.sdc,$(HANDOFF_DIR)/$(view)) \
	        $(HANDOFF_REPORTS)/handoff_slow.inputs \
	    -- $(call HANDOFF_SESSION,slow)

handoff-fast: $(HANDOFF_FINAL_TARGET)
	@$(call HANDOFF_VIEW_STAGE,handoff-fast,handoff_fast) \
	    --in $(HANDOFF_INPUTS) $(FAST_LIB_FILES) $(HANDOFF_SPEF_fast) \
	    --env $(HANDOFF_VARS) FAST_LIB_FILES \
	    --out $(HANDOFF_DIR)/rdoq_fast.lib $(HANDOFF_REPORTS)/handoff_fast.inputs \
	    -- $(call HANDOFF_SESSION,fast)

handoff-pins: $(HANDOFF_FINAL_TARGET)
	@$(call HANDOFF_VIEW_STAGE,handoff-pins,handoff_pins) \
	    --in flow/pin_order.py $(HANDOFF_DATABASE).def \
	    --out $(HANDOFF_DIR)/rdoq_pins.txt \
	    -- sh -c 'python3 flow/pin_order.py $(HANDOFF_DATABASE).def > $(HANDOFF_DIR)/rdoq_pins.txt'

handoff-gds: $(HANDOFF_GDS_TARGET)
	@$(call HANDOFF_VIEW_STAGE,handoff-gds,handoff_gds) \
	    --in $(HANDOFF_DATABASE).gds \
	    --out $(HANDOFF_DIR)/rdoq.gds \
	    -- cp $(HANDOFF_DATABASE).gds $(HANDOFF_DIR)/rdoq.gds

# pictures of the layout
# Cells show only when drawn large, so the picture is drawn 3000 pixels wide
# and then shrunk and cut to 32 colours, which keeps the committed PNG small.
# Each spare group is circled in yellow.
IMAGE_DIR := doc/images
pictures: picture-layout picture-placed picture-congestion

define draw_layout
	@$(call FLOW_STAGE,picture-$(1),picture_rdoq_$(1)) \
	    --in flow/picture.tcl $(LEF_FILES) $(2) \
	    --env TECH_LEF SC_LEF MACRO_LEF PICTURE_WIDTH \
	    --out $(REPORTS_DIR)/rdoq_$(1).png $(REPORTS_DIR)/rdoq_$(1).marks $(IMAGE_DIR)/rdoq_$(1).png \
	    -- sh -c 'PICTURE_DEF=$(2) PICTURE_FILE=$(abspath $(REPORTS_DIR))/rdoq_$(1).png \
	        PICTURE_MARKS=$(abspath $(REPORTS_DIR))/rdoq_$(1).marks QT_QPA_PLATFORM=offscreen \
	        openroad -exit flow/picture.tcl && \
	        xargs -a $(REPORTS_DIR)/rdoq_$(1).marks sh -c "convert $(REPORTS_DIR)/rdoq_$(1).png -fill none \
	            -stroke yellow -strokewidth 5 \"\$$@\" -resize 900x -colors 32 -strip $(IMAGE_DIR)/rdoq_$(1).png" sh'
endef

picture-layout: finish
	$(call draw_layout,layout,$(RESULTS_DIR)/6_final.def)

picture-placed: place
	$(call draw_layout,placed,$(RESULTS_DIR)/3_place.def)

# congestion map of the global route
# Track demand from the router's guides against the tracks of each gcell,
# green through yellow to red, white where over, darker over the SRAMs.
picture-congestion: route
	@$(call FLOW_STAGE,picture-congestion,picture_rdoq_congestion) \
	    --in scripts/congestion_map.py $(REPORTS_DIR)/5_route.guide $(RESULTS_DIR)/4_cts.def \
	    --out $(REPORTS_DIR)/rdoq_congestion.png \
	    -- python3 scripts/congestion_map.py --guides $(REPORTS_DIR)/5_route.guide --def $(RESULTS_DIR)/4_cts.def \
	        --out $(REPORTS_DIR)/rdoq_congestion.png

# keying of the stages
stages-selftest:
	python3 scripts/stage.py --selftest

# equivalence of the placed netlist with the RTL
equiv: place
	@mkdir -p $(LOGS_DIR)
	$(EQUIV_JOB) $(RESULTS_DIR)/3_place.v $(SYNTH_DIR)/stages $(FLOW_DIR)/equiv 2>&1 | tee $(LOGS_DIR)/equiv.log

# equivalence of the final netlist with the RTL
# Sign-off's rtl check leaves some compare points of the multipliers to
# random cycles; this job proves the whole final netlist.
equiv-final: finish
	@mkdir -p $(LOGS_DIR)
	$(EQUIV_JOB) $(RESULTS_DIR)/6_final.v $(SYNTH_DIR)/stages $(FLOW_DIR)/equiv-final 2>&1 | tee $(LOGS_DIR)/equiv-final.log

# ACS with its pre-stage against release 1.3's, over all inputs
ACS_REFERENCE ?= tests/reference/release13_rtl
ACS_DIR := build/acs

acs-proof: reference-rtl-check
	@mkdir -p $(ACS_DIR)
	@$(ACS_PROOF_JOB) $(ACS_REFERENCE) $(ACS_DIR)/proof 2>&1 | tee $(ACS_DIR)/proof.log; exit $${PIPESTATUS[0]}

# Two changed ACS copies must fail the proof: the compare on metric sums
# alone, without the saturation term of the state 1 total (design review,
# S2), and the end-at-MAX test against MAX less 4, which the bench passes
# (sign-off's mutant 21).
ACS_BAD_PATCHES := tests/cases/acs/no_reach.patch tests/cases/acs/end_max_bit2.patch

acs-proof-selftest: reference-rtl-check
	@mkdir -p $(ACS_DIR)
	@missed=0; \
	for patch in $(ACS_BAD_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    $(ACS_PROOF_JOB) $(ACS_REFERENCE) $(ACS_DIR)/selftest_$$name $$patch > $(ACS_DIR)/selftest_$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^acs-proof: FAIL the candidate differs" $(ACS_DIR)/selftest_$$name.log; then \
	        echo "acs-proof-selftest: $$name refused"; \
	    else echo "acs-proof-selftest: FAIL $$name was not refused (exit $$status)"; missed=1; fi; \
	done; \
	test $$missed -eq 0

# the trellis synthesized alone at the clock, release 1.3's and the current
TRELLIS_FILES := rtl/rdoq_pkg.sv rtl/rdoq_trellis_acs.sv rtl/rdoq_trellis.sv

acs-timing: reference-rtl-check
	@mkdir -p $(ACS_DIR)
	$(SYNTH) $(ACS_TIMING_SCRIPT) $(ACS_DIR)/timing_old $(addprefix $(ACS_REFERENCE)/,$(TRELLIS_FILES)) > $(ACS_DIR)/timing_old.log 2>&1
	$(SYNTH) $(ACS_TIMING_SCRIPT) $(ACS_DIR)/timing_new rtl/rdoq_pkg.sv rtl/rdoq_trellis_acs.sv rtl/rdoq_trellis.sv > $(ACS_DIR)/timing_new.log 2>&1
	@for run in old new; do echo "acs-timing: $$run $$(grep -m1 -iE 'slack' $(ACS_DIR)/timing_$$run/paths.rpt)"; done

# what a landing must pass after placement
flow-checks: check-floorplan test-check-floorplan equiv early

# early sign-off of the constraints and taps on the placed layout
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

# floorplan and scan targets
check-floorplan: place
	CHECK_DESIGN=$(RESULTS_DIR)/3_place.odb $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS_DIR)/check_floorplan.log

# each bad case must fail the check
test-check-floorplan: place
	@for case in tests/cases/floorplan/*.tcl; do \
	    echo "case $$case"; \
	    log=$(LOGS_DIR)/check_$$(basename $$case .tcl).log; \
	    if CHECK_DESIGN=$(RESULTS_DIR)/3_place.odb CHECK_DAMAGE=$$case $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "  not caught"; exit 1; \
	    elif ! grep -q "^check_floorplan: .* faults" $$log; then \
	        echo "  the check stopped before judging (see $$log)"; exit 1; \
	    fi; \
	    grep "^FAIL" $$log | sed 's/^/  /'; \
	done
	@echo "every bad case was caught"

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(KEYS_DIR)

# run a script of one's own in the layout tool with the flow's settings
pnr-script:
	@test -n "$(SCRIPT)" || { echo "pnr-script: give SCRIPT=file.tcl"; exit 1; }
	$(PNR) $(SCRIPT)

# continuous integration: every step runs, and the summary line counts them
CI_STEPS := model-selftest cycle-check stages-selftest power-units-selftest power-window-selftest port-compare-selftest \
    latency-check latency-check-selftest acs-proof acs-proof-selftest end-sums-case traceback-start-case extra-bench survivor-compare \
    function place flow-checks check-spares-placed spares-rule-selftest

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-selftest:
	python3 model/rdoq_model.py --selftest

cycle-check:
	python3 model/cycle_model.py --check

# the saturated-end case, generated again and compared with the committed files
END_SUMS_DIR := build/cases/end_sums

end-sums-case:
	@rm -rf $(END_SUMS_DIR)
	python3 tests/gen_end_sums.py --out $(END_SUMS_DIR)
	diff -r tests/cases/end_sums $(END_SUMS_DIR)
	@echo "end-sums-case: the committed case equals the generator's"

# the traceback start behind a row write, generated again and compared
TRACEBACK_START_DIR := build/cases/traceback_start

traceback-start-case:
	@rm -rf $(TRACEBACK_START_DIR)
	python3 tests/gen_traceback_start.py --out $(TRACEBACK_START_DIR)
	diff -r tests/cases/traceback_start $(TRACEBACK_START_DIR)
	@echo "traceback-start-case: the committed case equals the generator's"

# every run of the extra bench on the RTL, in the simulator
extra-bench: cell-models
	python3 scripts/extra_bench.py --sim "$(COMPARE_SIM)" --models $(CELL_MODELS) --work build/extra_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

