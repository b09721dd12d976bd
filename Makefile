# rdoq block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
include scripts/checks.mk

.DEFAULT_GOAL := gds

FLOW_DIR ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF MACRO_NAMES MACRO_LEF MACRO_LIB SLOW_LIB_FILES FAST_LIB_FILES
export DONT_USE_CELLS TIE_CELLS SDC_FILE RTL_FILES THREADS
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_MARGIN MACRO_GRID MACRO_HALO COST_CHANNEL COEFFICIENT_CHANNEL
export CENTRE_COLUMN SURVIVOR_CHANNEL SURVIVOR_OFFSET PIN_LAYER TAP_CELL TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_DONT_USE SCAN_FLOP SCAN_CHAINS SCAN_BAND ASYNC_INPUTS
export LAYOUT_THREADS SETUP_MARGIN HOLD_MARGIN CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW ROUTE_TIME_LIMIT FILL_CELLS
export FINAL_SOURCE
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export RESULTS_DIR := $(FLOW_DIR)/results
export REPORTS_DIR := $(FLOW_DIR)/reports
export FLOW_HOOKS := $(PNR_HOOKS)
LOGS_DIR := $(FLOW_DIR)/logs

FLOW_SCRIPTS := flow/lib.tcl $(SDC_FILE)

.PHONY: synth floorplan place cts route eco finish gds handoff pictures clean-flow pnr-script check-floorplan test-check-floorplan equiv early flow-checks

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT)
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in design.json"; exit 1; }
	@mkdir -p $(LOGS_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS_DIR)/1_synth.log

# layout stages
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_eco.odb
finish: $(RESULTS_DIR)/6_final.odb

$(RESULTS_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS)
$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS)
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/config.mk $(FLOW_SCRIPTS)
$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/4_cts.odb flow/route.tcl flow/config.mk $(FLOW_SCRIPTS)

$(RESULTS_DIR)/%.odb:
	@mkdir -p $(LOGS_DIR) $(RESULTS_DIR)
	$(PNR) flow/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(LOGS_DIR)/$*.log

$(RESULTS_DIR)/5_eco.odb: $(RESULTS_DIR)/5_route.odb flow/eco.tcl flow/config.mk $(FLOW_SCRIPTS)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/$(FINAL_SOURCE).odb flow/finish.tcl flow/config.mk $(FLOW_SCRIPTS)
	@mkdir -p $(LOGS_DIR)
	$(PNR) flow/finish.tcl 2>&1 | tee $(LOGS_DIR)/6_final.log

# GDS
# The merge keeps the cells as instances and the SRAMs as their abstracts.
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(RESULTS_DIR)/6_final.def -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds_files="$(GDS_FILES)" -rd black_boxes="$(MACRO_NAMES)" \
	    -r flow/merge_gds.py 2>&1 | tee $(LOGS_DIR)/6_gds.log

# views for the integrator
# Each timing model is written in a session of its own corner.
HANDOFF_DIR := $(FLOW_DIR)/handoff
handoff: $(HANDOFF_DIR)/rdoq_slow.lib $(HANDOFF_DIR)/rdoq_fast.lib $(HANDOFF_DIR)/rdoq.gds $(HANDOFF_DIR)/rdoq_pins.txt

$(HANDOFF_DIR)/rdoq_pins.txt: $(RESULTS_DIR)/6_final.odb flow/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_order.py $(RESULTS_DIR)/6_final.def > $@

$(HANDOFF_DIR)/rdoq_%.lib: $(RESULTS_DIR)/6_final.odb flow/handoff.tcl
	@mkdir -p $(LOGS_DIR)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff.tcl 2>&1 | tee $(LOGS_DIR)/handoff_$*.log

$(HANDOFF_DIR)/rdoq.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# pictures of the layout
# Cells show only when drawn large, so the picture is drawn 3000 pixels wide
# and then shrunk and cut to 32 colours, which keeps the committed PNG small.
IMAGE_DIR := doc/images
pictures: $(IMAGE_DIR)/rdoq_layout.png $(IMAGE_DIR)/rdoq_placed.png

define draw_layout
	@mkdir -p $(IMAGE_DIR) $(REPORTS_DIR)
	PICTURE_DEF=$(1) PICTURE_FILE=$(abspath $(REPORTS_DIR))/$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/picture_$(basename $(notdir $(2))).log
	convert $(REPORTS_DIR)/$(notdir $(2)) -resize 900x -colors 32 -strip $(2)
endef

$(IMAGE_DIR)/rdoq_layout.png: $(RESULTS_DIR)/6_final.odb flow/picture.tcl
	$(call draw_layout,$(RESULTS_DIR)/6_final.def,$@)

$(IMAGE_DIR)/rdoq_placed.png: $(RESULTS_DIR)/3_place.odb flow/picture.tcl
	$(call draw_layout,$(RESULTS_DIR)/3_place.def,$@)

# equivalence of the placed netlist with the RTL
equiv: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	$(EQUIV_JOB) $(RESULTS_DIR)/3_place.v $(SYNTH_DIR)/stages $(FLOW_DIR)/equiv 2>&1 | tee $(LOGS_DIR)/equiv.log

# what a landing must pass after placement
flow-checks: check-floorplan test-check-floorplan equiv early

# early sign-off of the constraints and taps on the placed layout
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

# floorplan and scan targets
check-floorplan: $(RESULTS_DIR)/3_place.odb
	CHECK_DESIGN=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS_DIR)/check_floorplan.log

# each bad case must fail the check
test-check-floorplan: $(RESULTS_DIR)/3_place.odb
	@for case in tests/cases/floorplan/*.tcl; do \
	    echo "case $$case"; \
	    log=$(LOGS_DIR)/check_$$(basename $$case .tcl).log; \
	    if CHECK_DESIGN=$< CHECK_DAMAGE=$$case $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "  not caught"; exit 1; \
	    elif ! grep -q "^check_floorplan: .* faults" $$log; then \
	        echo "  the check stopped before judging (see $$log)"; exit 1; \
	    fi; \
	    grep "^FAIL" $$log | sed 's/^/  /'; \
	done
	@echo "every bad case was caught"

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/logs

# run a script of one's own in the layout tool with the flow's settings
pnr-script:
	@test -n "$(SCRIPT)" || { echo "pnr-script: give SCRIPT=file.tcl"; exit 1; }
	$(PNR) $(SCRIPT)

# continuous integration: every step runs, and the summary line counts them
CI_STEPS := model-selftest cycle-check function place flow-checks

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

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)
