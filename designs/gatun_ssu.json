{
 "top": "gatun_ssu",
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
  "rtl/slice/ssu_victim.sv",
  "rtl/top/gatun_ssu.sv",
  "rtl/top/ssu_apb.sv",
  "rtl/top/ssu_apb_regs.sv",
  "rtl/top/ssu_apb_slave.sv",
  "rtl/top/ssu_mbist.sv",
  "rtl/top/ssu_mbist_seq.sv",
  "rtl/top/ssu_req_port.sv",
  "rtl/top/ssu_reqdist.sv",
  "rtl/top/ssu_res_port.sv",
  "rtl/top/ssu_rescol.sv",
  "rtl/top/ssu_scache.sv",
  "rtl/top/ssu_scache_ctrl.sv",
  "rtl/top/ssu_scache_missq.sv",
  "rtl/top/ssu_scache_readout.sv",
  "rtl/top/ssu_tap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.727,
   "target_ns": 0.727
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gatun_ssu_tb",
  "files": [
   "tb/models/fakeram7_256x32.sv",
   "tb/models/fakeram7_64x28.sv",
   "tb/models/fakeram7_256x256.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/top/gatun_ssu_tb_pkg.sv",
   "tb/top/gatun_ssu_tb.sv",
   "tb/top/gatun_ssu_tb_apb.sv",
   "tb/top/gatun_ssu_tb_jtag.sv",
   "tb/top/gatun_ssu_tb_l2.sv"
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
   "+test=backpressure",
   "+test=apb",
   "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+3",
   "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+4",
   "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5",
   "+test=mbist +sram_fault=[7].u_sram +fail_bits=7,27,47,67,87",
   "+test=tap_reset",
   "+test=depth",
   "+test=random +seed=1",
   "+test=protocol"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ssu_ref.py",
 "macros": [
  "ssu_slice",
  "fakeram7_256x256",
  "fakeram7_256x32",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/gatun_ssu/config.mk",
  "sdc": [
   "constraints/gatun_ssu_func.sdc"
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
