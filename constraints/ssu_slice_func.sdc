# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 727 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional operation, scan and mbist off
set_case_analysis 0 [get_ports {scan_mode scan_en bist_en}]

array set edge_delay {west 350 east 350 north 490 south 350 reset 490 scan 350}
source [file join [file dirname [info script]] ssu_slice_interface.sdc]

# bist_en_q loads only the bist_en port, which is 0 here, so its output is held as well.
# Case analysis stops at a register and would leave the collars' test side timed otherwise.
set_case_analysis 1 [register_pins bist_en_q QN]

sdc_guard::end
