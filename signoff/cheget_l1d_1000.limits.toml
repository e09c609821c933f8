# Cheget-L1D, 1000 MHz speed grade: the same block, RTL, outline and pins
# as the 850 MHz grade, with the core clock at 1.0 ns.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Core-clock port budgets: the 850 MHz grade's, scaled with the period
# (x 1.0/1.176). APB and scan-shift budgets stay: their clocks do not change.

# Core request and response, west edge
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
output_ns = [0.0, 0.451]

# L2 fill and eviction, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.544]

# APB and fault lines, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.451]

# Scan
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["req_*", "resp_*", "l2_*", "fault_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_replay_latency_cycles"
max = 6

[[goal]]
figure = "bench_corrected_latency_cycles"
max = 10

# Outline frozen at RTL freeze: die 224.86 x 181.17 um (core 220.59 x 176.85 um, 56% utilization)
[[goal]]
figure = "die_area_um2"
max = 40740

# Standard-cell power and area, in the same outline as the 850 MHz grade.
# The power goal is the 850 MHz grade's 18.0 mW at the same energy per cycle
# (18.0 x 1000 / 850); the macros are left out, as there.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 21.2

# The 850 MHz grade's release figure (8,904 um2) and 10% for the faster paths
[[goal]]
figure = "cell_area_um2"
max = 9800
