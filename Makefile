# Cheget-L1D build: synthesis, layout stages, checks and hand-off views

include tools/tools.mk

# Platform
# Every script reads the ASAP7 platform from PLATFORM_DIR, which is set here only.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it at the OpenROAD flow scripts folder that holds platforms/asap7)
endif
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
BUILD := build

# Speed grade
# GRADE=1000 builds the 1000 MHz grade from the same RTL and flow scripts, with its own
# constraints, sign-off configuration and build folders. These are all that differ
# between the grades: flow/settings.tcl holds the same layout settings for both, since
# the 1000 MHz grade met every target with them.
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1000)
GRADE_SUFFIX := _1000
else
$(error GRADE is 850 or 1000, not $(GRADE))
endif
export GRADE
DESIGN_NAME := cheget_l1d$(GRADE_SUFFIX)
STAMPS := $(BUILD)/stamps$(GRADE_SUFFIX)
CONFIG := signoff/$(DESIGN_NAME).toml

.PHONY: all synth floorplan place cts route hold final views equivalence early signoff FORCE
.DEFAULT_GOAL := all
all: synth

# Content stamps
# Each stage depends on a stamp that holds a hash of its inputs, and the stamp
# is rewritten only when that hash changes. A touched but unchanged file, or an
# upstream stage that rebuilds the same result, then reruns nothing.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SUM_FILES_$*) > $@.files || { rm -f $@.files; exit 1; }
	@{ echo '$(SUM_TEXT_$*)'; cat $@.files; } | sha256sum > $@.new
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Sources
RTL_FILES = $(shell sed -e 's://.*$$::' -e '/^[[:space:]]*[+#-]/d' rtl/files.f)
FUNC_SDC := constraints/$(DESIGN_NAME)_func.sdc
SHIFT_SDC := constraints/cheget_l1d_shift.sdc

# Synthesis
# SB_DEPTH=N builds the store buffer at another depth, into a folder of its own.
SYNTH_DIR := $(BUILD)/synth$(GRADE_SUFFIX)$(if $(SB_DEPTH),_sb$(SB_DEPTH))
SYNTH_NETLIST := $(SYNTH_DIR)/cheget_l1d.v
SYNTH_PARAMETERS := $(if $(SB_DEPTH),SB_DEPTH=$(SB_DEPTH))
SUM_FILES_synth$(SB_DEPTH) = rtl/files.f $(RTL_FILES) $(wildcard rtl/*.svh) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
SUM_TEXT_synth$(SB_DEPTH) = $(SYNTH) $(SYNTH_PARAMETERS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth$(SB_DEPTH).sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_PARAMETERS) 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}

# Layout stages
# Each script reads the previous stage's database from LAYOUT_DIR and writes
# its own there: STAGE.odb and STAGE.def. The stage scripts and their order
# follow flow/. make floorplan runs up to the power grid, and make place up to
# the legal placement after timing repair.
LAYOUT_DIR := $(BUILD)/layout$(GRADE_SUFFIX)
export LAYOUT_DIR SYNTH_NETLIST FUNC_SDC SHIFT_SDC
FLOW_SETTINGS := $(wildcard flow/settings.tcl flow/common.tcl flow/buffer_regions.tcl)

# Arguments: stage, script, upstream file, environment
define layout_stage
SUM_FILES_$(1) = $(3) flow/$(2).tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
SUM_TEXT_$(1) = $(PNR) $(PNR_OPTIONS) $(4)
$(STAMPS)/$(1).sum: $(3)
$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1).sum
	mkdir -p $(LAYOUT_DIR)
	$(4) $(PNR) $(PNR_OPTIONS) -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pins,pins,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,macros,macros,$(LAYOUT_DIR)/pins.odb))
$(eval $(call layout_stage,regions,regions,$(LAYOUT_DIR)/macros.odb))
$(eval $(call layout_stage,pdn,pdn,$(LAYOUT_DIR)/regions.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,place_1,place,$(LAYOUT_DIR)/scan_swap.odb,PLACE_PASS=1))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(LAYOUT_DIR)/place_1.odb))
$(eval $(call layout_stage,place_2,place,$(LAYOUT_DIR)/scan_stitch.odb,PLACE_PASS=2))
$(eval $(call layout_stage,spares,spares,$(LAYOUT_DIR)/place_2.odb))
$(eval $(call layout_stage,detail_place,detail_place,$(LAYOUT_DIR)/spares.odb))
$(eval $(call layout_stage,cts,cts,$(LAYOUT_DIR)/detail_place.odb))
$(eval $(call layout_stage,route,route,$(LAYOUT_DIR)/cts.odb))
$(eval $(call layout_stage,hold,hold,$(LAYOUT_DIR)/route.odb))
$(eval $(call layout_stage,final,final,$(LAYOUT_DIR)/hold.odb))
SUM_FILES_final += flow/gds_merge.py flow/spare_list.tcl
SUM_FILES_cts += flow/scan_order.tcl

floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/detail_place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
hold: $(LAYOUT_DIR)/hold.odb
final: $(LAYOUT_DIR)/final.odb

# Picture of the routed layout
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
picture: $(LAYOUT_DIR)/final.png

# Hand-off views: LEF, Liberty and SPEF for each corner, netlist, SDC and pin order, one
# session for each corner; the GDS comes with the final stage
VIEWS_DIR := $(BUILD)/views$(GRADE_SUFFIX)
SUM_FILES_views = $(LAYOUT_DIR)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
SUM_TEXT_views = $(PNR) $(PNR_OPTIONS)
$(STAMPS)/views.sum: $(LAYOUT_DIR)/final.odb
$(VIEWS_DIR)/cheget_l1d.lef: $(STAMPS)/views.sum
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=ff VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(PNR_OPTIONS) -log $(VIEWS_DIR)/views_ff.log flow/views.tcl
	VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(PNR_OPTIONS) -log $(VIEWS_DIR)/views_ss.log flow/views.tcl
views: $(VIEWS_DIR)/cheget_l1d.lef
include flow/handoff.mk

# Protocol models and testbench
-include model/murphi/model.mk
-include tb/bench.mk
include tests/cases/reset_tear/reset_tear.mk
include checks/ci.mk
include checks/targets.mk

# Equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_WORK ?= $(BUILD)/equivalence$(GRADE_SUFFIX)
equivalence: $(SYNTH_NETLIST)
	tclsh $(EQUIV_SCRIPT) -netlist $(EQUIV_NETLIST) -hints $(SYNTH_DIR)/hints -work $(EQUIV_WORK) \
	    $(if $(SB_DEPTH),-parameter SB_DEPTH=$(SB_DEPTH)) $(EQUIV_OPTIONS)

# Sign-off
# early holds the constraints to the limits on the placed DEF once there is
# one, and on the synthesized netlist before that.
EARLY_INPUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/detail_place.def) $(SYNTH_NETLIST))
early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early$(GRADE_SUFFIX)

# The whole sign-off of both grades, each followed by our own checks of the targets
# that it does not measure. The feed points of the drop check follow the final
# layout's M9 straps. The clock report reads the parasitics that the sign-off run
# extracted.
.PHONY: signoff-grade
signoff:
	@status=0; \
	for grade in 850 1000; do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.odb views
	checks/power_sources.py $(LAYOUT_DIR)/final.def > signoff/power_sources$(GRADE_SUFFIX).toml
	signoff run $(CONFIG) --record; \
	status=$$?; \
	$(MAKE) check-targets || status=1; \
	exit $$status
