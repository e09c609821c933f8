include = ["signoff/cheget_l1d.limits.toml", "signoff/power_sources.toml", "signoff/cheget_l1d.common.toml"]
design = "design.json"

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
  "+test=err_hold"
]
