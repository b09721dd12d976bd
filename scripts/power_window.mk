# sustained window of the power figure

WINDOW_DIR := build/window
WINDOW_CONFIGS = $(SIGNOFF_CONFIG) signoff/power_sustained.toml
# the first clock's period, which sign-off gives the bench
WINDOW_PERIOD_NS := 1.000

.PHONY: power-window power-window-selftest

# run the workload with the window probe and hold the configurations to it
power-window: cell-models
	@mkdir -p $(WINDOW_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"] + d["bench"]["files"] + ["scripts/power_window.sv"]))' \
	    > $(WINDOW_DIR)/files.f
	@echo "power-window: workload run with the window probe"
	@$(COMPARE_SIM) $(WINDOW_DIR)/files.f rdoq_tb -v $(CELL_MODELS) +test=workload +period_ns=$(WINDOW_PERIOD_NS) \
	    > $(WINDOW_DIR)/workload.log 2>&1 || { tail -5 $(WINDOW_DIR)/workload.log; echo "power-window: FAIL the workload run"; exit 1; }
	python3 scripts/power_window.py --log $(WINDOW_DIR)/workload.log --period-ns $(WINDOW_PERIOD_NS) $(WINDOW_CONFIGS)

# a window moved by one cycle and a log without the probe must both fail
power-window-selftest: power-window
	@missed=0; \
	sed 's/^from_ns = .*/from_ns = 96035.500/' signoff/power_sustained.toml > $(WINDOW_DIR)/moved.toml; \
	if python3 scripts/power_window.py --log $(WINDOW_DIR)/workload.log --period-ns $(WINDOW_PERIOD_NS) $(WINDOW_DIR)/moved.toml; then \
	    echo "power-window-selftest: a window one cycle late was taken"; missed=1; fi; \
	grep -v '^WINDOW' $(WINDOW_DIR)/workload.log > $(WINDOW_DIR)/no_probe.log; \
	if python3 scripts/power_window.py --log $(WINDOW_DIR)/no_probe.log --period-ns $(WINDOW_PERIOD_NS) $(WINDOW_CONFIGS); then \
	    echo "power-window-selftest: a log without the probe's line was taken"; missed=1; fi; \
	test $$missed -eq 0 && echo "power-window-selftest: both bad inputs were caught"
