# Testbench: every run in Verilator, or one of them

BENCH_DIR ?= build/bench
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
BENCH_PERIOD ?= 1.176
TEST ?= workload

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) tb/cheget_l1d_tests.svh $(BENCH_RTL) $(BENCH_CELLS)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -Itb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_DIR)/obj/bench

bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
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
	  fi; \
	done; \
	test $$failed = 0

bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD)
