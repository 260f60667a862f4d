include = "signoff/gatun_ssu.limits.toml"
design = "designs/gatun_ssu.json"

[files]
synth = "build/flow/gatun_ssu/synth/netlist.v"
def = "build/flow/gatun_ssu/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/gatun_ssu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gatun_ssu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gatun_ssu_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gatun_ssu_mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/gatun_ssu_jtag.sdc"]

# scan pins at functional rate, 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# clocks and resets, driver only
[[timing.port]]
name = "clk"
modes = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
modes = ["func", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "ssu_slice"
lef = "build/flow/ssu_slice/views/ssu_slice.lef"
lib = { slow = "build/flow/ssu_slice/views/ssu_slice_slow.lib", typical = "build/flow/ssu_slice/views/ssu_slice_typical.lib", fast = "build/flow/ssu_slice/views/ssu_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# asynchronous inputs and the crossings between clk, pclk and tck
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist", "jtag"]
reason = "board resets, each through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers from the port"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
