kind = "block"
kit = "asap7"
# ceiling, twice the 32,000-cell estimate
cells = 64000

[limits]
# top share of the 3% per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "jtag"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.025]

# core clock in scan
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.025]

# requests
[[timing.port]]
name = "req_*"
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# results
[[timing.port]]
name = "res_*"
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# l2 read port
[[timing.port]]
name = "m_axi_*"
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# apb
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# jtag
[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# other pins in scan
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# four slices, one quad a cycle each
[[goal]]
figure = "bench_quads_per_kcycle"
min = 4000

# outline at RTL freeze, 240.30 x 682.56 um, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 165000
