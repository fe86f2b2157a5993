# Maladra-RPU slice limits

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

# core clock, and the scan shift clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# the slice's share of the 3% drop per rail
[limits]
ir_drop_pct = 1.0

# slices route on M1 to M6 and leave M7 and above to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power, per instance
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# the outline that 53% routed utilization gives: at RTL freeze a slice holds
# about 15,240 um2 of cells and macros, so about 185.5 x 155 um at most
[[goal]]
figure = "die_area_um2"
max = 28800
