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
period_ns = 1.176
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

# Core request and response, west edge
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# L2 fill and eviction, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# APB and fault lines, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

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

# Standard-cell power and area, in the frozen outline. The macros are left out
# of the power, since their views charge every clock edge whatever the enable
# and the drop check holds them at fixed figures.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 18.0

[[goal]]
figure = "cell_area_um2"
max = 9300
