# idle ECO: STATUS.IDLE and ID revision 2 on the release 1.1 layout

IDLE_DIR := build/idle
IDLE_SRC := $(IDLE_DIR)/src
IDLE_RESULTS := $(IDLE_DIR)/results
IDLE_REPORTS := $(IDLE_DIR)/reports
IDLE_LOGS := $(IDLE_DIR)/logs
IDLE_KEYS := $(IDLE_DIR)/keys
IDLE_PATCHES := eco/idle/rtl.patch $(wildcard eco/idle/tb.patch) $(wildcard eco/idle/design.patch) $(wildcard eco/idle/model.patch)
IDLE_STAGE = $(STAGE) $(1) --keys $(IDLE_KEYS) --log $(IDLE_LOGS)/$(1).log
IDLE_CONFIG := signoff/rdoq_idle.toml
IDLE_SIGNOFF_OUT ?= build/signoff/idle

# the base: final DEF of release 1.1 (commit 9d91dd2)
IDLE_BASE_DEF := $(RESULTS_DIR)/6_final.def
IDLE_BASE_SHA256 := c4d0f37d53c709998a5640d76cf3b2bfcb0838372502c1d84d4e61ab37ed42f7
idle_base_check = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$(IDLE_BASE_SHA256)" || \
    { echo "idle: $(1) is not the release 1.1 database (sha256 $$(sha256sum < $(1) | cut -c1-12), expected $(shell echo $(IDLE_BASE_SHA256) | cut -c1-12))"; exit 1; }

# Only metal changes: the router keeps to the lower signal layers.
IDLE_LAYERS := M2-M4
IDLE_PATH_NETS := block_idle block_idle_buffered status_bit3 _033435_ _017033_

.PHONY: idle idle-base idle-base-selftest idle-src idle-synth idle-route idle-splice idle-final idle-gds
.PHONY: idle-signoff idle-checks idle-function idle-picture idle-bench idle-equiv

idle: idle-gds

# Stop unless make rebuilt the release 1.1 database exactly
idle-base: gds
	@$(call idle_base_check,$(IDLE_BASE_DEF))
	@echo "idle: the start database is the release 1.1 final DEF"

idle-base-selftest: idle-base
	@mkdir -p $(IDLE_DIR)/selftest
	@sed '0,/^DESIGN rdoq ;/s//DESIGN rdoq ;\n# changed/' $(IDLE_BASE_DEF) > $(IDLE_DIR)/selftest/changed.def
	@if ($(call idle_base_check,$(IDLE_DIR)/selftest/changed.def)); then \
	    echo "idle-base-selftest: a changed DEF was taken as the base"; exit 1; fi
	@echo "idle-base-selftest: the changed DEF was refused"

# patched sources
idle-src:
	@python3 scripts/eco_source.py --out $(IDLE_SRC) $(IDLE_PATCHES)

# reference netlist of the patched RTL
idle-synth: idle-src
	@$(call IDLE_STAGE,idle-synth) \
	    --in $(SYNTH_SCRIPT) $(IDLE_SRC)/design.json $(wildcard $(IDLE_SRC)/rtl/*.sv) $(CONSTRAINTS) $(SLOW_VIEWS) \
	    --env DESIGN_NAME THREADS DONT_USE_CELLS TIE_CELLS $(SLOW_VIEW_VARS) $(CONSTRAINT_VARS) \
	    --out $(IDLE_DIR)/synth/rdoq.v \
	    -- sh -c 'SYNTH_DIR=$(IDLE_DIR)/synth RTL_FILES="$$(python3 -c "import json; print(\" \".join(json.load(open(\"$(IDLE_SRC)/design.json\"))[\"files\"]))")" \
	        $(SYNTH) $(SYNTH_SCRIPT)'

# route the change on the frozen base, holding every other wire
idle-route: idle-base
	@$(call IDLE_STAGE,idle-route) \
	    --in flow/metal_eco.tcl flow/lib.tcl eco/idle/edits.tcl $(LEF_FILES) $(IDLE_BASE_DEF) \
	    --env TECH_LEF SC_LEF MACRO_LEF LAYOUT_THREADS \
	    --out $(IDLE_RESULTS)/eco_routed.def $(IDLE_RESULTS)/eco_nets.txt $(IDLE_RESULTS)/eco_spares.txt \
	    -- env RESULTS_DIR=$(IDLE_RESULTS) REPORTS_DIR=$(IDLE_REPORTS) ECO_START_DEF=$(IDLE_BASE_DEF) \
	        ECO_EDITS=eco/idle/edits.tcl ECO_LAYERS=$(IDLE_LAYERS) $(PNR) flow/metal_eco.tcl

# put the rerouted nets into the base DEF
idle-splice: idle-route
	@$(call IDLE_STAGE,idle-splice) \
	    --in scripts/def_splice.py $(IDLE_BASE_DEF) $(IDLE_RESULTS)/eco_routed.def $(IDLE_RESULTS)/eco_nets.txt \
	    --out $(IDLE_RESULTS)/7_idle_spliced.def \
	    -- python3 scripts/def_splice.py --base $(IDLE_BASE_DEF) --routed $(IDLE_RESULTS)/eco_routed.def \
	        --nets $(IDLE_RESULTS)/eco_nets.txt --out $(IDLE_RESULTS)/7_idle_spliced.def

# final database, checks, extraction and reports
idle-final: idle-splice
	@$(call IDLE_STAGE,idle-final) \
	    --in flow/metal_eco_finish.tcl flow/lib.tcl $(CONSTRAINTS) $(CORNER_VIEWS) $(EXTRACTION_RULES) $(WIRE_VALUES) \
	        $(call hooks,eco_checks) $(IDLE_RESULTS)/7_idle_spliced.def $(IDLE_RESULTS)/eco_nets.txt $(IDLE_RESULTS)/eco_spares.txt \
	    --env $(CORNER_VIEW_VARS) $(CONSTRAINT_VARS) PLATFORM_DIR FLOW_HOOKS LAYOUT_THREADS \
	    --out $(foreach suffix,odb def v sdc spef,$(IDLE_RESULTS)/7_idle.$(suffix)) $(IDLE_REPORTS)/7_idle_eco.rpt \
	    -- env RESULTS_DIR=$(IDLE_RESULTS) REPORTS_DIR=$(IDLE_REPORTS) ECO_STAGE=7_idle \
	        ECO_SPLICED_DEF=$(IDLE_RESULTS)/7_idle_spliced.def ECO_NETS=$(IDLE_RESULTS)/eco_nets.txt \
	        ECO_SPARES=$(IDLE_RESULTS)/eco_spares.txt ECO_PATH_NETS="$(IDLE_PATH_NETS)" $(PNR) flow/metal_eco_finish.tcl

idle-gds: idle-final
	@$(call IDLE_STAGE,idle-gds) \
	    --in flow/merge_gds.py $(IDLE_RESULTS)/7_idle.def $(KLAYOUT_TECH) $(LEF_FILES) $(GDS_FILES) \
	    --out $(IDLE_RESULTS)/7_idle.gds \
	    -- klayout -zz -rd def_file=$(IDLE_RESULTS)/7_idle.def -rd out_file=$(IDLE_RESULTS)/7_idle.gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" \
	    -rd black_boxes="$(MACRO_NAMES)" -r flow/merge_gds.py

# sign-off of the patched design on the ECO layout
idle-signoff: idle-gds idle-synth
	signoff run $(IDLE_CONFIG) --out $(IDLE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the patched design and bench alone, for CI
idle-bench: idle-src
	signoff run $(IDLE_CONFIG) --only lock,design,bench --out build/signoff/idle-bench -j $(THREADS)

idle-function: idle-src
	signoff run $(IDLE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/idle-function -j $(THREADS)

# the project's checks on the ECO layout
IDLE_CHECK_VARS := CHECK_RESULTS=$(IDLE_RESULTS) CHECK_STAGE=7_idle SIGNOFF_OUT=$(IDLE_SIGNOFF_OUT) \
    CHECKS_DIR=build/checks-idle SPARE_REFERENCE=$(RESULTS_DIR)/3_spares.def SPARES_USED=$(IDLE_RESULTS)/eco_spares.txt \
    RESET_PATCH=eco/idle/rtl.patch
# Before the sign-off run, give IDLE_SIGNOFF_OUT= and CHECK_SPEF=$(IDLE_RESULTS)/7_idle.spef
# to time the loop on the flow's extraction.
idle-checks:
	@$(MAKE) --no-print-directory checks $(IDLE_CHECK_VARS)

# equivalence of the ECO's final netlist with the patched RTL
# Sign-off's rtl check leaves some compare points of the multipliers to
# random cycles; this job proves the whole ECO netlist.
idle-equiv: idle-final idle-synth
	@mkdir -p $(IDLE_DIR)/logs
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(IDLE_SRC)/design.json"))["files"]))')" \
	    $(EQUIV_JOB) $(IDLE_RESULTS)/7_idle.v $(IDLE_DIR)/synth/stages $(IDLE_DIR)/equiv 2>&1 | tee $(IDLE_DIR)/logs/equiv.log

# picture of the ECO layout, each used spare circled in red
idle-picture: idle-final
	@$(call IDLE_STAGE,idle-picture) \
	    --in flow/picture.tcl scripts/eco_marks.py $(LEF_FILES) $(IDLE_RESULTS)/7_idle.def $(IDLE_RESULTS)/eco_spares.txt \
	    --env TECH_LEF SC_LEF MACRO_LEF \
	    --out $(IMAGE_DIR)/rdoq_idle.png \
	    -- sh -c 'PICTURE_DEF=$(IDLE_RESULTS)/7_idle.def PICTURE_FILE=$(abspath $(IDLE_REPORTS))/rdoq_idle.png \
	        PICTURE_MARKS=$(abspath $(IDLE_REPORTS))/rdoq_idle_groups.marks QT_QPA_PLATFORM=offscreen \
	        openroad -exit flow/picture.tcl && \
	        python3 scripts/eco_marks.py --def $(IDLE_RESULTS)/7_idle.def --used $(IDLE_RESULTS)/eco_spares.txt \
	            > $(IDLE_REPORTS)/rdoq_idle_used.marks && \
	        xargs -a $(IDLE_REPORTS)/rdoq_idle_used.marks sh -c "convert $(IDLE_REPORTS)/rdoq_idle.png -fill none \
	            -stroke red -strokewidth 6 \"\$$@\" -resize 900x -colors 32 -strip $(IMAGE_DIR)/rdoq_idle.png" sh'

# hand-off views of the ECO layout
# The base's hand-off targets run on the ECO's final database, with its own
# folders and keys, and build it through the ECO's stages only. For a release,
# give the extraction and report of the ECO's sign-off run in
# HANDOFF_PARASITICS and HANDOFF_SIGNOFF_REPORT (build/signoff/idle).
IDLE_HANDOFF_DIR := $(IDLE_DIR)/handoff
IDLE_HANDOFF_VARS := HANDOFF_RESULTS=$(IDLE_RESULTS) HANDOFF_STAGE=7_idle HANDOFF_DIR=$(IDLE_HANDOFF_DIR) \
    HANDOFF_REPORTS=$(IDLE_REPORTS) HANDOFF_KEYS=$(IDLE_KEYS) HANDOFF_STAGE_LOGS=$(IDLE_LOGS) \
    HANDOFF_CONFIG=$(IDLE_CONFIG) HANDOFF_FINAL_TARGET=idle-final HANDOFF_GDS_TARGET=idle-gds \
    HANDOFF_CHECK_DIR=build/checks-idle/handoff SIGNOFF_OUT=$(IDLE_SIGNOFF_OUT) \
    HANDOFF_OLDER_DATABASE=$(IDLE_BASE_DEF:.def=.odb) \
    HANDOFF_REFERENCE=$(FLOW_DIR)/handoff HANDOFF_REFERENCE_LAYOUT=$(IDLE_BASE_SHA256)

.PHONY: idle-handoff idle-handoff-check idle-handoff-selftest idle-handoff-compare

idle-handoff:
	@$(MAKE) --no-print-directory handoff $(IDLE_HANDOFF_VARS)

idle-handoff-check:
	@$(MAKE) --no-print-directory handoff-check $(IDLE_HANDOFF_VARS)

idle-handoff-selftest:
	@$(MAKE) --no-print-directory handoff-selftest $(IDLE_HANDOFF_VARS)

# The LEF and pin order must equal those of release 1.1 in build/flow/handoff,
# which this target reads and never builds, so that it cannot rebuild the
# release's models with other parasitics.
idle-handoff-compare:
	@$(MAKE) --no-print-directory handoff-compare $(IDLE_HANDOFF_VARS)
