# rdoq power by unit

POWER_DIR ?= build/power
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_LIBS ?= $(SLOW_LIB_FILES) $(MACRO_LIB)

.PHONY: power-units power-units-selftest

# power of each unit from the sign-off run's instance power
power-units:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --libs $(POWER_LIBS) \
	    --limits $(POWER_LIMITS) --out $(POWER_DIR) 2>&1 | tee $(POWER_DIR)/power_units.log

# damaged power inputs
# The good case must give the expected table, and every damaged copy of it
# must fail with its own message.
POWER_CASES := tests/cases/power
POWER_SELFTEST := $(POWER_DIR)/selftest
power_case = python3 scripts/power_units.py --run $(POWER_SELFTEST)/$(1)/run --netlist $(POWER_SELFTEST)/$(1)/netlist.v \
    --libs $(POWER_CASES)/cells.lib --limits $(POWER_CASES)/limits.toml --out $(POWER_SELFTEST)/$(1)/out

power-units-selftest:
	@mkdir -p $(POWER_SELFTEST); \
	missed=0; \
	expect() { \
	    name=$$1; pattern=$$2; \
	    log=$(POWER_SELFTEST)/$$name.log; \
	    echo "power-units-selftest: $$name"; \
	    python3 $(POWER_CASES)/damage.py $$name $(POWER_SELFTEST)/$$name > $$log 2>&1 || { echo "  cannot make the case (see $$log)"; missed=$$((missed + 1)); return; }; \
	    if $(call power_case,$$name) >> $$log 2>&1; then echo "  not caught (see $$log)"; missed=$$((missed + 1)); \
	    elif ! grep -qE "$$pattern" $$log; then echo "  failed without the expected message (see $$log)"; missed=$$((missed + 1)); \
	    else grep -E "$$pattern" $$log | head -1 | sed 's/^/  caught: /'; fi; \
	}; \
	echo "power-units-selftest: good"; \
	log=$(POWER_SELFTEST)/good.log; \
	if ! { python3 $(POWER_CASES)/damage.py good $(POWER_SELFTEST)/good && $(call power_case,good); } > $$log 2>&1; then \
	    echo "  the good case fails (see $$log)"; missed=$$((missed + 1)); \
	elif ! diff $(POWER_CASES)/expected.tsv $(POWER_SELFTEST)/good/out/power_units.tsv >> $$log; then \
	    echo "  the good case gives another table (see $$log)"; missed=$$((missed + 1)); \
	else echo "  passed with the expected table"; fi; \
	expect row_not_in_netlist "FAIL 1 instances of instances.tsv are not in the netlist: ghost_1$$"; \
	expect instance_not_in_table "FAIL 1 instances of the netlist are not in instances.tsv: _000203_$$"; \
	expect unparsable_number "FAIL instances.tsv line 20: cannot read 'remap1"; \
	expect short_line "FAIL instances.tsv line 20: cannot read .* \(4 fields, not 6\)"; \
	expect missing_column "FAIL instances.tsv has no column leakage_w"; \
	expect listed_twice "FAIL instances.tsv line 31: remap1 is listed twice"; \
	expect total_not_sum "FAIL instances.tsv line 20: total_w of remap1 is not the sum of its parts"; \
	expect cell_differs "FAIL rebuffer1 is INVx1_ASAP7_75t_L in the netlist and BUFx2_ASAP7_75t_L in instances.tsv"; \
	expect unassigned "FAIL 1 instances with power are left unassigned: u_unknown.valid"; \
	expect unknown_cell "FAIL netlist: no Liberty cell for 1 cell types: INVx9_ASAP7_75t_L"; \
	expect unreadable_statement "FAIL netlist: cannot read 'INVx1_ASAP7_75t_L rebuffer1"; \
	expect loop "FAIL netlist: combinational loop through"; \
	expect report_differs "FAIL report.json gives 4.026 mW for total with the SRAM adders, instances.tsv 3.526 mW"; \
	expect figure_missing "FAIL report.json has no figure macro_power_mw"; \
	expect table_missing "FAIL no instances.tsv at "; \
	if [ $$missed -ne 0 ]; then echo "power-units-selftest: $$missed cases missed"; exit 1; fi; \
	echo "power-units-selftest: every damaged input was caught"
