# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift from the tester
set_case_analysis 1 [get_ports {scan_mode scan_en}]

array set edge_delay {west 4000 east 4000 north 4000 south 4000 reset 4000 scan 4000}
source [file join [file dirname [info script]] ssu_slice_interface.sdc]

sdc_guard::end
