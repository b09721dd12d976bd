# Tool commands

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref
PNR := laypnr -exit
PNR_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.sh
ACS_PROOF_JOB := tools/acs_proof.sh
ACS_TIMING_SCRIPT := tools/acs_timing.tcl

# four-state simulation of the project checks
FOUR_STATE_SIM = $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS)

# commands that CI needs on the machine
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad verilator python3

.PHONY: tools-present
tools-present:
	@missing=0; for command in $(TOOL_COMMANDS); do \
	    if ! command -v $$command > /dev/null; then echo "tools: $$command is not installed"; missing=1; fi; \
	done; test $$missing -eq 0

# bench runs of the port comparison: file list, top, then plusargs
COMPARE_SIM := tools/bench_sim.sh
