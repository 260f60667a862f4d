# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 727 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan chains and test mode held off
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# at-speed mbist, the collars take the controller's bus
set_case_analysis 1 [get_ports bist_en]

array set edge_delay {west 350 east 350 north 490 south 350 reset 490 scan 350}
source [file join [file dirname [info script]] ssu_slice_interface.sdc]

sdc_guard::end
