# Checks of the targets that sign-off does not measure: scan shift, clock tree, cell mix,
# floorplan and the reset check

.PHONY: scan-shift clock-report cell-mix floorplan-check reset-check check-targets

CHECKS_DIR = $(or $(BUILD),build)/checks$(GRADE_SUFFIX)
CHECKS_LAYOUT = $(or $(LAYOUT_DIR),build/layout)
CHECK_TIME_LIMIT = 1800

# Latest stage that exists of those listed, else the first of them
latest_stage = $(or $(lastword $(wildcard $(foreach stage,$(1),$(CHECKS_LAYOUT)/$(stage).def))),$(CHECKS_LAYOUT)/$(firstword $(1)).def)

# Scan shift through every chain of the stitched layout
SCAN_SHIFT_DEF = $(call latest_stage,place_2 detail_place cts route hold final)
SCAN_CHAINS = $(CHECKS_LAYOUT)/cheget_l1d_scan_chains.txt

scan-shift:
	mkdir -p $(CHECKS_DIR)
	PNR="$(PNR)" PNR_OPTIONS="$(PNR_OPTIONS)" SIM="$(SIM)" SIM_OPTIONS="$(SIM_OPTIONS)" \
	  timeout $(CHECK_TIME_LIMIT) checks/scan_shift/run.sh $(SCAN_SHIFT_DEF) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

# Clock arrivals, skew and insertion, one session for each corner. Before the
# tree is built this runs on the placement and fails.
CLOCK_LAYOUT = $(call latest_stage,detail_place cts route hold final)
# A routed layout is read with the parasitics of the last whole sign-off run
CLOCK_SPEF_DIR = $(BUILD)/signoff/$(DESIGN_NAME)/parasitics

clock-report:
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in ss ff; do \
	  report=$(CHECKS_DIR)/clock_report_$$corner.rpt; \
	  rm -f $$report; \
	  CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_REPORT=$$report CLOCK_SPEF=$$(ls $(CLOCK_SPEF_DIR)/$${corner^^}.spef 2>/dev/null) FUNC_SDC=$(FUNC_SDC) \
	    timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $(CHECKS_DIR)/clock_report_$$corner.log \
	    checks/clock_report.tcl > /dev/null 2>&1; \
	  code=$$?; \
	  if [ -s $$report ]; then cat $$report; echo; fi; \
	  if [ $$code -eq 0 ] && grep -q "^clock_report: PASS" $(CHECKS_DIR)/clock_report_$$corner.log; then \
	    grep "^clock_report:" $(CHECKS_DIR)/clock_report_$$corner.log; \
	  else \
	    grep -h "^clock_report:\|^Error" $(CHECKS_DIR)/clock_report_$$corner.log; \
	    echo "clock_report: FAIL at $$corner (exit $$code, log $(CHECKS_DIR)/clock_report_$$corner.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Hold-buffer area and SLVT share. CELL_BEFORE names the DEF before hold
# repair, for the comparison in place of the repair's naming.
CELL_LAYOUT = $(call latest_stage,detail_place cts route hold final)
CELL_BEFORE =

cell-mix:
	mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/cell_mix.rpt; \
	CELL_LAYOUT=$(CELL_LAYOUT) CELL_BEFORE=$(CELL_BEFORE) CELL_REPORT=$(CHECKS_DIR)/cell_mix.rpt \
	  timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $(CHECKS_DIR)/cell_mix.log checks/cell_mix.tcl > /dev/null 2>&1; \
	code=$$?; \
	if [ -s $(CHECKS_DIR)/cell_mix.rpt ]; then cat $(CHECKS_DIR)/cell_mix.rpt; echo; fi; \
	if [ $$code -eq 0 ] && grep -q "^cell_mix: PASS" $(CHECKS_DIR)/cell_mix.log; then \
	  grep "^cell_mix:" $(CHECKS_DIR)/cell_mix.log; \
	else \
	  grep -h "^cell_mix:\|^Error" $(CHECKS_DIR)/cell_mix.log; \
	  echo "cell_mix: FAIL (exit $$code, log $(CHECKS_DIR)/cell_mix.log)"; \
	  exit 1; \
	fi

# Outline, macros, keep-outs, regions, pins, chains and layers of the latest stage
FLOORPLAN_LAYOUT = $(call latest_stage,place_2 detail_place cts route hold final)

SCAN_SWAP_DEF = $(CHECKS_LAYOUT)/scan_swap.def

floorplan-check:
	checks/floorplan_check $(FLOORPLAN_LAYOUT) $(SCAN_SWAP_DEF)

# No control output unknown after reset, in four states on the RTL
reset-check:
	checks/reset_xcheck/run.sh

# All of them, each run whatever the others give
check-targets:
	@passed=0; failed=0; \
	for target in scan-shift clock-report cell-mix floorplan-check reset-check; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-targets: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Cells and registers by group, in the synthesized netlist and the routed layout
.PHONY: cell-budget

BUDGET_DIR = $(or $(BUILD),build)/cell_budget$(GRADE_SUFFIX)
BUDGET_NETLIST = $(or $(SYNTH_NETLIST),build/synth/cheget_l1d.v)
BUDGET_LAYOUT = $(CHECKS_LAYOUT)/final.odb

cell-budget:
	mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/synth.tsv $(BUDGET_DIR)/layout.tsv $(BUDGET_DIR)/cell_budget.rpt \
	  $(BUDGET_DIR)/synth.log $(BUDGET_DIR)/layout.log; \
	BUDGET_INPUT=$(BUDGET_NETLIST) BUDGET_COUNTS=$(BUDGET_DIR)/synth.tsv \
	  timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $(BUDGET_DIR)/synth.log checks/cell_budget.tcl > /dev/null 2>&1 && \
	BUDGET_INPUT=$(BUDGET_LAYOUT) BUDGET_COUNTS=$(BUDGET_DIR)/layout.tsv \
	  BUDGET_SYNTH_COUNTS=$(BUDGET_DIR)/synth.tsv BUDGET_REPORT=$(BUDGET_DIR)/cell_budget.rpt \
	  timeout $(CHECK_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $(BUDGET_DIR)/layout.log checks/cell_budget.tcl > /dev/null 2>&1; \
	code=$$?; \
	if [ -s $(BUDGET_DIR)/cell_budget.rpt ]; then cat $(BUDGET_DIR)/cell_budget.rpt; echo; fi; \
	if [ $$code -eq 0 ] && grep -q "^cell_budget: PASS" $(BUDGET_DIR)/synth.log && \
	   grep -q "^cell_budget: PASS" $(BUDGET_DIR)/layout.log; then \
	  grep -h "^cell_budget:" $(BUDGET_DIR)/synth.log $(BUDGET_DIR)/layout.log; \
	else \
	  grep -h "^cell_budget:\|^Error" $(BUDGET_DIR)/synth.log $(BUDGET_DIR)/layout.log 2>/dev/null; \
	  echo "cell_budget: FAIL (exit $$code, logs in $(BUDGET_DIR))"; \
	  exit 1; \
	fi
