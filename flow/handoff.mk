# Hand-off set for chip integration

.PHONY: handoff

# HANDOFF_RUN names the sign-off run of this build, such as signoff03, for the manifest
HANDOFF_RUN ?=
HANDOFF_DIR = $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
# HANDOFF_SIGNOFF is that run's folder, whose record must name this build's final DEF
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_NAME)
HANDOFF_RECORD = $(HANDOFF_SIGNOFF)/report.json
# The GDS that sign-off's drc and lvs judge, with the configuration's variables put in
HANDOFF_GDS := $(shell python3 -c 'import sys, string, tomllib; \
  config = tomllib.load(open(sys.argv[1], "rb")); \
  print(string.Template(config["files"]["gds"]).safe_substitute(config.get("vars", {})))' $(CONFIG) 2> /dev/null)
HANDOFF_VIEWS = $(addprefix $(VIEWS_DIR)/cheget_l1d,.lef _ss.lib _ff.lib _ss.spef _ff.spef _physical.v)
HANDOFF_CHAIN_LIST = $(LAYOUT_DIR)/cheget_l1d_scan_chains.txt
HANDOFF_TIME_LIMIT = 1800

# Arguments: script, log name
define handoff_session
timeout $(HANDOFF_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $(HANDOFF_LOGS)/$(2).log $(1) > /dev/null 2>&1; \
code=$$?; \
grep -h "^handoff_\|^Error" $(HANDOFF_LOGS)/$(2).log; \
if [ $$code -ne 0 ]; then echo "handoff: FAIL, $(2) (exit $$code, log $(HANDOFF_LOGS)/$(2).log)"; exit 1; fi
endef

# The views are taken as make views left them. They are not rebuilt here,
# because their rule would rerun every stage whose inputs have changed since.
# A missed skew or insertion limit still gives the clock-arrival report, and
# the manifest states the verdict.
handoff:
	@if [ -z "$(HANDOFF_RUN)" ]; then \
	  echo "handoff: FAIL, HANDOFF_RUN is not set: name the sign-off run of this build (make handoff HANDOFF_RUN=signoff03)"; exit 1; \
	fi
	@if [ -z "$(HANDOFF_GDS)" ]; then echo "handoff: FAIL, no gds path read from [files] of $(CONFIG)"; exit 1; fi
	@for file in $(HANDOFF_GDS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v \
	    $(LAYOUT_DIR)/cheget_l1d_pins.csv $(HANDOFF_CHAIN_LIST) $(HANDOFF_VIEWS) $(VIEWS_DIR)/cheget_l1d.v \
	    $(VIEWS_DIR)/cheget_l1d_pins.csv $(LAYOUT_DIR)/cheget_l1d_spares.csv $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_RECORD); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@for file in $(HANDOFF_VIEWS); do \
	  if [ ! $$file -nt $(LAYOUT_DIR)/final.odb ]; then \
	    echo "handoff: FAIL, $$file is older than $(LAYOUT_DIR)/final.odb: run make views"; exit 1; \
	  fi; \
	done
	@cmp -s $(VIEWS_DIR)/cheget_l1d.v $(LAYOUT_DIR)/final.v || \
	  { echo "handoff: FAIL, $(VIEWS_DIR)/cheget_l1d.v is not $(LAYOUT_DIR)/final.v: run make views"; exit 1; }
	@cmp -s $(VIEWS_DIR)/cheget_l1d_pins.csv $(LAYOUT_DIR)/cheget_l1d_pins.csv || \
	  { echo "handoff: FAIL, $(VIEWS_DIR)/cheget_l1d_pins.csv is not $(LAYOUT_DIR)/cheget_l1d_pins.csv: run make views"; exit 1; }

	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/cheget_l1d.gds
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/cheget_l1d.v $(LAYOUT_DIR)/cheget_l1d_spares.csv $(HANDOFF_DIR)

	@for source in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	  mode=$${source%%:*}; \
	  for corner in ss ff; do \
	    tclsh flow/handoff_sdc.tcl -mode $$mode -corner $$corner -sdc $${source#*:} -signoff $(HANDOFF_SIGNOFF) \
	      -run $(HANDOFF_RUN) -layout $(LAYOUT_DIR)/final.def -netlist $(HANDOFF_DIR)/cheget_l1d.v \
	      -out $(HANDOFF_DIR)/cheget_l1d_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done

	@HANDOFF_PIN_LIST=$(VIEWS_DIR)/cheget_l1d_pins.csv HANDOFF_PIN_ORDER=$(HANDOFF_DIR)/cheget_l1d_pins.csv \
	  $(call handoff_session,flow/handoff_pins.tcl,pins)

	@HANDOFF_NETLIST=$(HANDOFF_DIR)/cheget_l1d.v HANDOFF_CHAIN_LIST=$(HANDOFF_CHAIN_LIST) \
	  HANDOFF_CHAINS=$(HANDOFF_DIR)/cheget_l1d_scan_chains.txt \
	  $(call handoff_session,flow/handoff_scan.tcl,scan_chains)

	@for corner in ss ff; do \
	  report=$(HANDOFF_DIR)/cheget_l1d_clock_arrivals_$$corner.rpt; \
	  log=$(HANDOFF_LOGS)/clock_report_$$corner.log; \
	  CLOCK_LAYOUT=$(LAYOUT_DIR)/final.def CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	    CLOCK_SPEF=$(HANDOFF_DIR)/cheget_l1d_$$corner.spef FUNC_SDC=$(FUNC_SDC) \
	    timeout $(HANDOFF_TIME_LIMIT) $(PNR) $(PNR_OPTIONS) -log $$log checks/clock_report.tcl > /dev/null 2>&1; \
	  if [ -s $$report ] && grep -q "^clock_report: \(PASS\|FAIL\) at [A-Z]*, skew" $$log; then \
	    grep "^clock_report:" $$log; \
	  else \
	    grep -h "^clock_report:\|^Error" $$log; \
	    echo "handoff: FAIL, no clock-arrival report at $$corner (log $$log)"; exit 1; \
	  fi; \
	done

	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_GDS=$(HANDOFF_GDS) \
	  HANDOFF_RECORD=$(HANDOFF_RECORD) VIEWS_DIR=$(VIEWS_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) tclsh flow/handoff_manifest.tcl

# Hand-off timing
# A fresh OpenSTA session for each mode and corner reads the hand-off set and
# the platform's Liberty alone, and its slacks are set against the sign-off run.
HANDOFF_TIMING_DIR = $(BUILD)/handoff_timing$(GRADE_SUFFIX)

.PHONY: handoff-timing
handoff-timing:
	rm -rf $(HANDOFF_TIMING_DIR)
	mkdir -p $(HANDOFF_TIMING_DIR)
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(HANDOFF_TIMING_DIR)/$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      TIMING_SLACKS=$(HANDOFF_TIMING_DIR)/$${mode}_$$corner.tsv \
	      timeout $(HANDOFF_TIME_LIMIT) sta -no_init -no_splash -exit -threads $(THREADS) flow/handoff_timing.tcl \
	      > $$log 2>&1; \
	    code=$$?; \
	    grep -h "^handoff_timing\|^Error" $$log; \
	    if [ $$code -ne 0 ]; then echo "handoff_timing: FAIL, $$mode $$corner (exit $$code, log $$log)"; exit 1; fi; \
	  done; \
	done
	python3 flow/handoff_timing.py --signoff $(HANDOFF_SIGNOFF) --layout $(LAYOUT_DIR)/final.def \
	  --timing $(HANDOFF_TIMING_DIR) --table $(HANDOFF_TIMING_DIR)/comparison.txt
