set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock-path slew limit is the 60 ps of the typical corner at clock pins, scaled by 1.4 to the
# slow corner, where the tree is built and repaired.
set_max_transition -clock_path 85 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram views are one table for every corner, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load(request) [get_ports {req_* res_*}]
set_load 8.0 [get_ports {m_axi_* apb_* jtag_* scan_*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set jtag_clock [at_mean_arrival tck]

# requests, west
set request_in [get_ports {req_valid* req_u* req_v* req_depth* req_light* req_tag*}]
set request_out [get_ports req_ready*]
set_input_delay {*}$core_clock -max $port_delay(request) $request_in
set_input_delay {*}$core_clock -min 0 $request_in
set_output_delay {*}$core_clock -max $port_delay(request) $request_out
set_output_delay {*}$core_clock -min 0 $request_out

# results, east
set result_in [get_ports res_ready*]
set result_out [get_ports {res_valid* res_vis* res_tag*}]
set_input_delay {*}$core_clock -max $port_delay(result) $result_in
set_input_delay {*}$core_clock -min 0 $result_in
set_output_delay {*}$core_clock -max $port_delay(result) $result_out
set_output_delay {*}$core_clock -min 0 $result_out

# l2 read port, north
set axi_in [get_ports {m_axi_aclken m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_out [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready}]
set_input_delay {*}$core_clock -max $port_delay(axi) $axi_in
set_input_delay {*}$core_clock -min 0 $axi_in
set_output_delay {*}$core_clock -max $port_delay(axi) $axi_out
set_output_delay {*}$core_clock -min 0 $axi_out

# apb, south
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# jtag, south
set jtag_in [get_ports {jtag_tms jtag_tdi}]
set jtag_out [get_ports jtag_tdo]
set_input_delay {*}$jtag_clock -max 16000 $jtag_in
set_input_delay {*}$jtag_clock -min 0 $jtag_in
set_output_delay {*}$jtag_clock -max 16000 $jtag_out
set_output_delay {*}$jtag_clock -min 0 $jtag_out

# scan, south
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core_clock -max $port_delay(scan) $scan_in
set_input_delay {*}$core_clock -min 0 $scan_in
set_output_delay {*}$core_clock -max $port_delay(scan) $scan_out
set_output_delay {*}$core_clock -min 0 $scan_out

# apb handshake toggles and the held address and data are synchronized into clk; one clk period keeps the bus ahead of its toggle
set_max_delay 727 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing, hold has no meaning here
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# read data, pready and the returning toggle are held until pclk samples the synchronized toggle
set_max_delay 727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous crossing, hold has no meaning here
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# mbist start mask is held while its request is synchronized into clk
set_max_delay 727 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# asynchronous crossing, hold has no meaning here
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# done and fail flags come from collars across the die and stay still once a controller is done
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# asynchronous crossing, hold has no meaning here
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
