# Modes, macros, scan, crossings and power

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cheget_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheget_l1d_shift.sdc"]

# SRAM macros, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset pin is asserted at any time and released through the two flops of its own reset synchronizer"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_rst_sync_clk.rst_sync_n"]
reason = "the request and acknowledge levels of the four-phase handshake, and the clk reset that the pclk side reads, each pass two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_*", "u_bridge.answer_error", "u_bridge.answer_rdata"]
reason = "the held transfer and the answer stay still from before their level rises until the other side has taken them"

# Power for the drop check
# Each 256x64 macro must count at least 2.5 mW. Its Liberty view gives
# 2.424 mW at the lowest of the 16 in the workload (the power check of the
# first whole run), so 0.077 mW is added to each. The smaller macros already
# give 2.42 mW against their 1.5 mW and get nothing.
[power]
macro_mw.fakeram_256x64 = 0.077
