# Tool commands

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref
PNR := laypnr -exit
PNR_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.sh
