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
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, requests
set west_in [get_ports {req_valid req_u* req_v* req_depth* req_light* req_tag*}]
set west_out [get_ports req_ready]
set_input_delay {*}$outside -max $edge_delay(west) $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max $edge_delay(west) $west_out
set_output_delay {*}$outside -min 0 $west_out

# east edge, results
set east_in [get_ports res_ready]
set east_out [get_ports {res_valid res_vis* res_tag*}]
set_input_delay {*}$outside -max $edge_delay(east) $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max $edge_delay(east) $east_out
set_output_delay {*}$outside -min 0 $east_out

# north edge, misses, fills and configuration
set north_in [get_ports {miss_ready fill_* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_invalidate}]
set north_out [get_ports {miss_valid miss_line* cfg_rvalid cfg_rdata* cfg_busy cfg_idle}]
set_input_delay {*}$outside -max $edge_delay(north) $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max $edge_delay(north) $north_out
set_output_delay {*}$outside -min 0 $north_out

# south edge, mbist
set south_in [get_ports {bist_en bist_ce bist_we bist_addr* bist_data bist_cmp bist_clear}]
set south_out [get_ports bist_fail*]
set_input_delay {*}$outside -max $edge_delay(south) $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $edge_delay(south) $south_out
set_output_delay {*}$outside -min 0 $south_out

# south edge, reset from the top's synchronizer
set_input_delay {*}$outside -max $edge_delay(reset) [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# south edge, scan
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max $edge_delay(scan) $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $edge_delay(scan) $scan_out
set_output_delay {*}$outside -min 0 $scan_out
