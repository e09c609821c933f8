include = ["signoff/cheget_l1d.limits.toml", "signoff/power_sources.toml", "signoff/cheget_l1d.common.toml"]
name = "cheget_l1d_eco"

# Release 1.1: the patched copy of the sources (eco/eco.mk) and the layout that
# flow/eco.tcl makes from the routed database of release 1.0.1
design = "build/eco/design.json"

[files]
synth = "build/eco/src/build/synth/cheget_l1d.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[[extra_bench]]
top = "cheget_l1d_tb"
files = ["build/eco/src/model/cheget_l1d_model_pkg.sv", "build/eco/src/tb/cheget_l2_model.sv", "build/eco/src/tb/cheget_apb_master.sv", "build/eco/src/tb/cheget_l1d_tb.sv"]
inc = ["build/eco/src/tb"]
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

# The released layout stays as it was: no start cell moves, goes or changes its
# master, and the clock tree, pins and outline are untouched.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed database of release 1.0.1, in free sites of each copy's region"

# Bounds from the patch, set before the first ECO run. The patch writes 26 gates
# (12 in the main copy, 14 in the checker, which also has two free-running record
# flops and an inverted enable input), and repair may add up to eight buffers a
# copy on the two new nets of high fanout and the decoder's inputs: 42 cells. No
# start cell may be resized, since repair is held to the new cells. The nets whose
# pins change are the 26 new ones and up to 16 of repair, at most 91 that lose a
# pin (81 reset inputs, two valid, four free-running and two enable inputs and two
# error inputs) and 36 that gain one (14 taps of the access decoder and four of
# the record's own flops and the reset, a copy): 169. The router may move as many
# neighbouring wires again, so the bound is twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 338
