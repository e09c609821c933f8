# Tool commands and their options, included by the Makefile

# Thread count of every tool run
# The router's and the placer's results change with the thread count, so it is
# pinned here for every stage and check.
export THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Placement and routing
PNR := laypnr
PNR_OPTIONS := -no_init -no_splash -exit -threads $(THREADS)

# Simulation
SIM := poppy
SIM_OPTIONS := sim --threads $(THREADS)
# Testbench runs, compiled once for all of them
SIM_BENCH := tools/sim_bench.sh

# Equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck/run.tcl
EQUIV_OPTIONS := -budget 1800 -threads $(THREADS)

# The equivalence check also goes by the checker's own name
.PHONY: eqcheck
eqcheck: equivalence
