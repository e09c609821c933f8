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
