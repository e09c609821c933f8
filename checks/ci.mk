# Continuous integration: the function checks of sign-off, the flow through
# global placement with its gates, equivalence of the placed netlist with the
# RTL, the early sign-off of the placed design, the reset check and the scan
# shift through every chain; for the 1000 MHz grade the bench at its clock and the
# flow steps again

CI_DIR := $(BUILD)/ci$(GRADE_SUFFIX)
CI_PLACED := $(LAYOUT_DIR)/place_2

.PHONY: ci ci-function ci-bench ci-place ci-gate ci-floorplan ci-equivalence ci-early ci-reset

ci:
	checks/ci_steps.sh

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_function

# The 1000 MHz grade's bench at its own clock; coverage and mutants are the same RTL and bench
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_bench

ci-place: $(CI_PLACED).odb

ci-gate: $(CI_PLACED).odb
	PNR="$(PNR)" PNR_OPTIONS="$(PNR_OPTIONS)" checks/place_gate $(CI_PLACED).odb

ci-floorplan: $(CI_PLACED).odb
	checks/floorplan_check $(CI_PLACED).def $(LAYOUT_DIR)/scan_swap.def

$(CI_PLACED).v: $(CI_PLACED).odb checks/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) $(PNR_OPTIONS) -log $(CI_PLACED).netlist.log checks/write_netlist.tcl

ci-equivalence: $(CI_PLACED).v
	$(MAKE) equivalence EQUIV_NETLIST=$(CI_PLACED).v EQUIV_WORK=$(CI_DIR)/equivalence

ci-early: $(CI_PLACED).odb
	signoff run $(CONFIG) --early $(CI_PLACED).def --out $(CI_DIR)/signoff_early

ci-reset:
	checks/reset_xcheck/run.sh
