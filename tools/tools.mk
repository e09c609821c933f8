# Tool commands and their options, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Placement and routing
PNR := laypnr
PNR_OPTIONS := -no_init -no_splash -exit -threads 4

# Simulation
SIM := poppy
SIM_OPTIONS := sim --threads 4

# Equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck/run.tcl
EQUIV_OPTIONS := -budget 1800 -threads 4

# The equivalence check also goes by the checker's own name
.PHONY: eqcheck
eqcheck: equivalence
