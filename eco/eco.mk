# Release 1.1: the error record holds an uncorrected event until it is cleared.
# The design of release 1.0.1 stays as it is. Its sources are copied to
# build/eco/src with the patches of this folder applied, and the copy is
# synthesized and simulated with its own Makefile. The layout change is a
# stage of its own on the released routed database (flow/eco.tcl).

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile design.json rtl model tb sim constraints tools checks flow tests eco
ECO_SYNTH_NETLIST := $(ECO_SRC)/build/synth/cheget_l1d.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_START_DIR := $(BUILD)/layout
ECO_CONFIG := signoff/cheget_l1d_eco.toml

.PHONY: eco-src eco-synth eco-bench eco-bench-verilator eco-layout eco-picture eco-equivalence eco-check-targets

# Patched copy
SUM_FILES_eco_src = $(ECO_PATCHES) eco/eco.mk $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)
SUM_TEXT_eco_src = $(ECO_COPIED)

$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	eco/design_paths.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, the reference of the layout change
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) synth

eco-synth: $(ECO_SYNTH_NETLIST)

# Testbench of the patched copy
eco-bench: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) bench

eco-bench-verilator: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) bench-verilator

# Layout change on the released routed database, with its GDS. The pin order
# and the scan chains are the release's.
SUM_FILES_eco_layout = $(ECO_START_DIR)/final.odb flow/eco.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) flow/gds_merge.py tools/tools.mk
SUM_TEXT_eco_layout = $(PNR) $(PNR_OPTIONS)
$(STAMPS)/eco_layout.sum: $(ECO_START_DIR)/final.odb

$(ECO_LAYOUT_DIR)/final.odb: $(STAMPS)/eco_layout.sum
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)
	LAYOUT_DIR=$(ECO_START_DIR) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(PNR) $(PNR_OPTIONS) -log $(ECO_LAYOUT_DIR)/eco.log flow/eco.tcl
	cp $(ECO_START_DIR)/cheget_l1d_pins.csv $(ECO_START_DIR)/cheget_l1d_scan_chains.txt $(ECO_LAYOUT_DIR)/

eco-layout: $(ECO_LAYOUT_DIR)/final.odb

$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.odb flow/picture.tcl
	DEF=$(ECO_LAYOUT_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

eco-picture: $(ECO_LAYOUT_DIR)/final.png

# Equivalence of the ECO's netlist with the patched RTL, in the copy
eco-equivalence: $(ECO_LAYOUT_DIR)/final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) -C $(ECO_SRC) equivalence EQUIV_NETLIST=$(abspath $(ECO_LAYOUT_DIR)/final.v) EQUIV_WORK=build/equivalence_eco

# Own checks on the ECO's layout: those of the layout with the ECO's folders and
# sign-off parasitics, the start design of the release, and the reset check on
# the patched RTL
ECO_CHECK_VARIABLES = LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
  CLOCK_SPEF_DIR=$(BUILD)/signoff/cheget_l1d_eco/parasitics SCAN_SWAP_DEF=$(ECO_START_DIR)/scan_swap.def

eco-check-targets:
	@passed=0; failed=0; \
	for target in scan-shift clock-report cell-mix floorplan-check; do \
	  if $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARIABLES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if $(MAKE) --no-print-directory -C $(ECO_SRC) reset-check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco-check-targets: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off sets: make handoff and handoff-timing give release 1.1, from the
# ECO's layout and sign-off run; the -1.0.1 targets give the release before it.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_HANDOFF_VARIABLES = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  CONFIG=$(ECO_CONFIG) HANDOFF_SIGNOFF=$(BUILD)/signoff/cheget_l1d_eco HANDOFF_DIR=$(ECO_DIR)/handoff \
  HANDOFF_TIMING_DIR=$(ECO_DIR)/handoff_timing

.PHONY: eco-views handoff handoff-timing handoff-1.0.1 handoff-timing-1.0.1

SUM_FILES_eco_views = $(ECO_LAYOUT_DIR)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
SUM_TEXT_eco_views = $(PNR) $(PNR_OPTIONS)
$(STAMPS)/eco_views.sum: $(ECO_LAYOUT_DIR)/final.odb
$(ECO_VIEWS_DIR)/cheget_l1d.lef: $(STAMPS)/eco_views.sum
	mkdir -p $(ECO_VIEWS_DIR)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_CORNER=ff VIEWS_DIR=$(ECO_VIEWS_DIR) $(PNR) $(PNR_OPTIONS) -log $(ECO_VIEWS_DIR)/views_ff.log flow/views.tcl
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_CORNER=ss VIEWS_DIR=$(ECO_VIEWS_DIR) $(PNR) $(PNR_OPTIONS) -log $(ECO_VIEWS_DIR)/views_ss.log flow/views.tcl

eco-views: $(ECO_VIEWS_DIR)/cheget_l1d.lef

handoff:
	$(MAKE) handoff-set $(ECO_HANDOFF_VARIABLES)

handoff-timing:
	$(MAKE) handoff-timing-set $(ECO_HANDOFF_VARIABLES)

handoff-1.0.1:
	$(MAKE) handoff-set

handoff-timing-1.0.1:
	$(MAKE) handoff-timing-set

# CI: the function checks of sign-off that need only the patched sources
.PHONY: ci-eco-function
ci-eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/ci/signoff_eco_function
