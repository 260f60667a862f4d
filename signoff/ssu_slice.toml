include = "signoff/ssu_slice.limits.toml"
design = "designs/ssu_slice.json"

# the layout folder; a scratch build is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/ssu_slice/synth/netlist.v"
def = "$flow/ssu_slice/orfs/results/asap7/ssu_slice/eco/6_final.def"
gds = "$flow/ssu_slice/orfs/results/asap7/ssu_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssu_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssu_slice_mbist.sdc"]

# slice edges, from the top floorplan: a register on each side of every crossing
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fill, miss and configuration buses run from the north band
[[timing.port]]
name = "miss_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# scan modes, tester timing
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
