kind = "block"
kit = "asap7"
# ceiling, twice the 62,000-cell estimate
cells = 124000

[limits]
# slice share of the 3% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.025]

# core clock in scan
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# one quad a cycle with four lanes
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

# outline at RTL freeze, 216.54 x 110.43 um at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 24000
