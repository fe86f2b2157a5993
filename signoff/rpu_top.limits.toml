# Maladra-RPU top limits

kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

# core and AXI clocks, and the scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# orders in, west edge
[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# band and quote updates in, north edge
[[timing.port]]
name = "bq_*"
modes = ["func"]
input_ns = [0.0, 0.625]

# order events out, east edge
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AXI4-Lite, south edge, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every other port, and drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the top's share of the 3% drop per rail
[limits]
ir_drop_pct = 2.0

# the top routes signals up to M7, and its grid uses M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one order per cycle, in the workload's measured window
[[goal]]
figure = "bench_order_rate_pct"
min = 100.0

# order in to event out, farthest slice, no contention
[[goal]]
figure = "bench_idle_latency_cycles"
max = 15

# full-slice relocation scan, recorded
[[goal]]
figure = "bench_rescan_cycles"

# the outline that 53% slice utilization gives: eight slices of at most
# 185.5 x 155 um in two rows, 10 um channels, a 50 um spine and 10 um margins,
# about 792 x 380 um
[[goal]]
figure = "die_area_um2"
max = 301000
