# Tool commands

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref
PNR := laypnr -exit
PNR_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.sh

# four-state simulation of the project checks
FOUR_STATE_SIM = $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS)
