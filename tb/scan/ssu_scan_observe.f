../../rtl/common/ssu_clock_gate.sv
../../rtl/common/ssu_reset_sync.sv
../../rtl/common/ssu_sram.sv
../../rtl/common/ssu_sync.sv
../../rtl/slice/ssu_addr_xbar.sv
../../rtl/slice/ssu_bank_array.sv
../../rtl/slice/ssu_bank_data.sv
../../rtl/slice/ssu_bank_schedule.sv
../../rtl/slice/ssu_cfg.sv
../../rtl/slice/ssu_clamp.sv
../../rtl/slice/ssu_data_xbar.sv
../../rtl/slice/ssu_desc_stage.sv
../../rtl/slice/ssu_filter.sv
../../rtl/slice/ssu_lookup.sv
../../rtl/slice/ssu_miss_table.sv
../../rtl/slice/ssu_pass_split.sv
../../rtl/slice/ssu_req_queue.sv
../../rtl/slice/ssu_result.sv
../../rtl/slice/ssu_slice.sv
../../rtl/slice/ssu_tag_array.sv
../../rtl/slice/ssu_tag_compare.sv
../../rtl/slice/ssu_tag_pass.sv
../../rtl/slice/ssu_transform.sv
../../rtl/slice/ssu_victim.sv
../../tb/models/fakeram7_256x32.sv
../../tb/models/fakeram7_64x28.sv
../../tb/models/ICGx1_ASAP7_75t_R.sv
./ssu_scan_observe_tb.sv
