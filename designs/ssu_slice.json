{
 "top": "ssu_slice",
 "files": [
  "rtl/common/ssu_clock_gate.sv",
  "rtl/common/ssu_reset_sync.sv",
  "rtl/common/ssu_sram.sv",
  "rtl/common/ssu_sync.sv",
  "rtl/slice/ssu_addr_xbar.sv",
  "rtl/slice/ssu_bank_array.sv",
  "rtl/slice/ssu_bank_data.sv",
  "rtl/slice/ssu_bank_schedule.sv",
  "rtl/slice/ssu_cfg.sv",
  "rtl/slice/ssu_clamp.sv",
  "rtl/slice/ssu_data_xbar.sv",
  "rtl/slice/ssu_desc_stage.sv",
  "rtl/slice/ssu_filter.sv",
  "rtl/slice/ssu_lookup.sv",
  "rtl/slice/ssu_miss_table.sv",
  "rtl/slice/ssu_pass_split.sv",
  "rtl/slice/ssu_req_queue.sv",
  "rtl/slice/ssu_result.sv",
  "rtl/slice/ssu_slice.sv",
  "rtl/slice/ssu_tag_array.sv",
  "rtl/slice/ssu_tag_compare.sv",
  "rtl/slice/ssu_tag_pass.sv",
  "rtl/slice/ssu_transform.sv",
  "rtl/slice/ssu_victim.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.727,
   "target_ns": 0.727
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ssu_slice_tb",
  "files": [
   "tb/models/fakeram7_256x32.sv",
   "tb/models/fakeram7_64x28.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/slice/ssu_slice_ref_pkg.sv",
   "tb/slice/ssu_slice_stimulus_pkg.sv",
   "tb/slice/ssu_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=misses",
   "+test=conflicts",
   "+test=backpressure",
   "+test=config",
   "+test=depth",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
   "+test=mbist +sram_fault=u_lookup.u_bank_array.g_bank[5] +fault_flag=5",
   "+test=hazard",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ssu_ref.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ssu_slice/config.mk",
  "sdc": [
   "constraints/ssu_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_quads_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
