# rdoq power by unit

POWER_DIR ?= build/power
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_LIBS ?= $(SLOW_LIB_FILES) $(MACRO_LIB)

.PHONY: power-units

# power of each unit from the sign-off run's instance power
power-units:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --libs $(POWER_LIBS) \
	    --limits $(POWER_LIMITS) --out $(POWER_DIR) 2>&1 | tee $(POWER_DIR)/power_units.log
