include = ["signoff/cheget_l1d.limits.toml", "signoff/power_sources.toml", "signoff/cheget_l1d.common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cheget_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheget_l1d_shift.sdc"]

# Power for the drop check
# Each 256x64 macro must count at least 2.5 mW. Its Liberty view gives
# 2.424 mW at the lowest of the 16 in the workload (the power check of the
# first whole run), so 0.077 mW is added to each. The smaller macros already
# give 2.42 mW against their 1.5 mW and get nothing.
[power]
macro_mw.fakeram_256x64 = 0.077

# A trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/cheget_l1d.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Runs at other clock ratios
[[extra_bench]]
top = "cheget_l1d_tb"
files = ["model/cheget_l1d_model_pkg.sv", "tb/cheget_l2_model.sv", "tb/cheget_apb_master.sv", "tb/cheget_l1d_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=apb_registers +clk_period_ns=40 +pclk_period_ns=10",
  "+test=apb_cut +clk_period_ns=40 +pclk_period_ns=10",
  "+test=apb_cut +clk_period_ns=9 +pclk_period_ns=10",
  "+test=apb_cut +clk_period_ns=1.176 +pclk_period_ns=100 +cut_rounds=1",
  "+test=lockstep +clk_period_ns=40 +pclk_period_ns=10",
  "+test=lockstep +clk_period_ns=9 +pclk_period_ns=10",
  "+test=lockstep +clk_period_ns=7 +pclk_period_ns=10",
  "+test=recovery",
  "+test=inject_targets",
  "+test=err_hold",
  "+test=reset_together",
  "+test=reset_together +clk_period_ns=3.1 +pclk_period_ns=10",
  "+test=reset_together +clk_period_ns=5.3 +pclk_period_ns=10",
  "+test=reset_together +clk_period_ns=10.3 +pclk_period_ns=10",
  "+test=reset_together +clk_period_ns=40 +pclk_period_ns=10",
  "+test=reset_together +clk_period_ns=41.9 +pclk_period_ns=10"
]
