# Testbench: every run in the four-state simulator (bench) or in Verilator
# (bench-verilator, as sign-off runs it), one run in Verilator (bench-one), and
# the workload on the routed netlist (gate-sim)

BENCH_DIR ?= build/bench
BENCH_4STATE_DIR ?= build/bench_4state
BENCH_TOP := cheget_l1d_tb
BENCH_FILES := model/cheget_l1d_model_pkg.sv tb/cheget_l2_model.sv tb/cheget_apb_master.sv tb/cheget_l1d_tb.sv
BENCH_RTL ?= $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null) $(wildcard sim/macros/*.sv)
BENCH_CELLS := tb/cheget_icg_model.sv
BENCH_JOBS ?= 4
BENCH_RUNS := \
  "+test=workload" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=collide" \
  "+test=ecc" \
  "+test=tag" \
  "+test=lockstep" \
  "+test=core_reset" \
  "+test=apb_reset" \
  "+test=apb" \
  "+test=replay" \
  "+test=victim"

# Extra runs, apart from the twelve above: runs at other ratios of the two
# clocks, whose periods win over +period_ns, and directed cases. Sign-off runs
# them as an extra bench in its coverage and mutant checks, and not in its
# bench check or at a release. So the twelve run the same cases as phases of
# their own: test=lockstep and test=apb_reset go on at the other ratios, and
# test=tag and test=ecc end with the cases of recovery and inject_targets.
BENCH_EXTRA_RUNS := \
  "+test=apb_registers +clk_period_ns=40 +pclk_period_ns=10" \
  "+test=apb_cut +clk_period_ns=40 +pclk_period_ns=10" \
  "+test=apb_cut +clk_period_ns=9 +pclk_period_ns=10" \
  "+test=apb_cut +clk_period_ns=1.176 +pclk_period_ns=100 +cut_rounds=1" \
  "+test=lockstep +clk_period_ns=40 +pclk_period_ns=10" \
  "+test=lockstep +clk_period_ns=9 +pclk_period_ns=10" \
  "+test=lockstep +clk_period_ns=7 +pclk_period_ns=10" \
  "+test=recovery" \
  "+test=inject_targets" \
  "+test=err_hold" \
  "+test=reset_together" \
  "+test=reset_together +clk_period_ns=3.1 +pclk_period_ns=10" \
  "+test=reset_together +clk_period_ns=5.3 +pclk_period_ns=10" \
  "+test=reset_together +clk_period_ns=10.3 +pclk_period_ns=10" \
  "+test=reset_together +clk_period_ns=40 +pclk_period_ns=10" \
  "+test=reset_together +clk_period_ns=41.9 +pclk_period_ns=10"
BENCH_PERIOD ?= 1.176
TEST ?= workload

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(wildcard tb/*.svh) $(BENCH_RTL) $(BENCH_CELLS)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -Itb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

.PHONY: bench bench-verilator bench-one bench-build gate-sim
bench-build: $(BENCH_DIR)/obj/bench

# One Verilator run of the plusargs in run, which sets failed when it fails
bench_verilator_run = \
  name=$$(echo $$run | sed -e 's/+//g' -e 's/ /,/g'); \
  start=$$(date +%s.%N); \
  $(BENCH_DIR)/obj/bench $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
  end=$$(date +%s.%N); \
  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/run.$$name.log | grep -v '^ *$$' | tail -1); \
  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.$$name.log; then \
    printf '%-26s pass %6.2f s\n' $$name $$(echo "$$end - $$start" | bc); \
  else \
    printf '%-26s FAIL %6.2f s  %s\n' $$name $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/run.$$name.log)"; \
    failed=1; \
  fi

bench-verilator: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(bench_verilator_run); \
	done; \
	echo "Extra runs:"; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  $(bench_verilator_run); \
	done; \
	test $$failed = 0

bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD)

# Verdict of a four-state run from its log and exit code, with the first
# message that explains a failure
bench_verdict = log=$(1)/run.$$name.log; \
  code=$$(cat $(1)/run.$$name.exit 2> /dev/null || echo "no result"); \
  if [ "$$code" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    verdict=pass; reason=; \
  else \
    verdict=FAIL; \
    message=$$(grep -m 1 'BENCH FAIL' $$log 2> /dev/null || cat $(1)/run.$$name.error 2> /dev/null); \
    reason="exit $$code$${message:+; $$message}"; \
  fi

# Every run in the four-state simulator, from one compile
bench:
	@mkdir -p $(BENCH_4STATE_DIR)
	@rm -f $(BENCH_4STATE_DIR)/run.*
	@for run in $(BENCH_RUNS); do \
	  echo "$$(echo $$run | sed -e 's/+//g' -e 's/ /,/g') $$run"; \
	done > $(BENCH_4STATE_DIR)/runs.main
	@for run in $(BENCH_EXTRA_RUNS); do \
	  echo "$$(echo $$run | sed -e 's/+//g' -e 's/ /,/g') $$run"; \
	done > $(BENCH_4STATE_DIR)/runs.extra
	@cat $(BENCH_4STATE_DIR)/runs.main $(BENCH_4STATE_DIR)/runs.extra > $(BENCH_4STATE_DIR)/runs.txt
	@start=$$(date +%s.%N); \
	SIM="$(SIM)" $(SIM_BENCH) -j $(BENCH_JOBS) -I tb -timescale 1ns/1ps +period_ns=$(BENCH_PERIOD) \
	  $(BENCH_4STATE_DIR) $(BENCH_TOP) $(BENCH_4STATE_DIR)/runs.txt $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES); \
	end=$$(date +%s.%N); \
	failed=0; \
	for list in main extra; do \
	  [ $$list = main ] || echo "Extra runs:"; \
	  while read -r name arguments; do \
	    $(call bench_verdict,$(BENCH_4STATE_DIR)); \
	    printf '%-26s %s%s\n' $$name $$verdict "$${reason:+  $$reason}"; \
	    [ $$verdict = pass ] || failed=1; \
	  done < $(BENCH_4STATE_DIR)/runs.$$list; \
	done; \
	printf '%d runs in %.1f s, logs in %s\n' $$(wc -l < $(BENCH_4STATE_DIR)/runs.txt) $$(echo "$$end - $$start" | bc) $(BENCH_4STATE_DIR); \
	test $$failed = 0

# Gate-level run: one test from reset on the routed netlist, with the kit's
# cell models and no timing, and scan_en held low by the testbench. The kit
# models are RVT only, so the LVT and SLVT cells get renamed copies.
GATE_DIR ?= build/gate_sim
GATE_NETLIST ?= $(or $(LAYOUT_DIR),build/layout)/final.v
GATE_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
GATE_TEST ?= workload
GATE_WATCH := tb/cheget_l1d_gate_watch.sv

gate-sim:
	@mkdir -p $(GATE_DIR)/models
	@rm -f $(GATE_DIR)/run.* $(GATE_DIR)/models/*
	@test -f $(GATE_NETLIST) || { echo "gate-sim: FAIL, no netlist $(GATE_NETLIST)"; exit 1; }
	@ls $(GATE_CELLS)/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || { echo "gate-sim: FAIL, no cell models in $(GATE_CELLS)"; exit 1; }
	@for file in $(GATE_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  for flavour in L SL; do \
	    sed -E -e "s/(_ASAP7_75t_)R\b/\1$$flavour/g" $$file > $(GATE_DIR)/models/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@echo "$(GATE_TEST) +test=$(GATE_TEST)" > $(GATE_DIR)/runs.txt
	@echo "netlist $(GATE_NETLIST), $$(sha256sum < $(GATE_NETLIST) | cut -c1-16), $$(date -r $(GATE_NETLIST) '+%F %T')"
	@start=$$(date +%s.%N); \
	SIM="$(SIM)" $(SIM_BENCH) -untimed -j 1 -I tb -timescale 1ns/1ps +period_ns=$(BENCH_PERIOD) \
	  $(GATE_DIR) $(BENCH_TOP),cheget_l1d_gate_watch $(GATE_DIR)/runs.txt \
	  $(GATE_CELLS)/asap7sc7p5t_*_RVT_*.v $(GATE_DIR)/models/*.v $(wildcard sim/macros/*.sv) $(GATE_NETLIST) \
	  $(BENCH_FILES) $(GATE_WATCH); \
	end=$$(date +%s.%N); \
	name=$(GATE_TEST); \
	$(call bench_verdict,$(GATE_DIR)); \
	log=$(GATE_DIR)/run.$$name.log; \
	grep -e '^summary:' -e '^scan_out bits' -e '^CONTROL WATCH' $$log; \
	if [ $$verdict = pass ] && ! grep -q '^CONTROL WATCH PASS' $$log; then \
	  verdict=FAIL; \
	  reason="$$(grep -m 1 '^CONTROL WATCH' $$log || echo 'no verdict of the control watch')"; \
	fi; \
	printf '%-26s %s %6.1f s%s\n' gate,$$name $$verdict $$(echo "$$end - $$start" | bc) "$${reason:+  $$reason}"; \
	test $$verdict = pass

# Proof that the gated lag holds what a plain delay line holds, wherever that
# line holds valid read data. The variant that feeds the lag its enables one
# cycle late must fail, or the proof shows nothing.
LAG_PROOF_DIR = $(or $(BUILD),build)/lag_proof
LAG_PROOF = tests/cases/lag_gating/lag_gating.sby
.PHONY: lag-proof

lag-proof:
	rm -rf $(LAG_PROOF_DIR)
	mkdir -p $(LAG_PROOF_DIR)
	@timeout 1200 sby -f -d $(LAG_PROOF_DIR)/gated $(LAG_PROOF) gated > $(LAG_PROOF_DIR)/gated.log 2>&1; \
	gated=$$?; \
	timeout 1200 sby -f -d $(LAG_PROOF_DIR)/broken $(LAG_PROOF) broken > $(LAG_PROOF_DIR)/broken.log 2>&1; \
	broken=$$?; \
	grep -h "DONE" $(LAG_PROOF_DIR)/gated.log $(LAG_PROOF_DIR)/broken.log; \
	if [ $$gated -eq 0 ] && grep -q "DONE (PASS" $(LAG_PROOF_DIR)/gated.log && [ $$broken -eq 2 ] && grep -q "DONE (FAIL" $(LAG_PROOF_DIR)/broken.log; then \
	  echo "lag-proof: PASS, the gated lag is proved, and the broken variant fails"; \
	else \
	  echo "lag-proof: FAIL (gated exit $$gated, broken exit $$broken, logs in $(LAG_PROOF_DIR))"; \
	  exit 1; \
	fi
