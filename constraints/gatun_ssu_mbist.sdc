# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 727 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# scan chains and test mode held off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

array set port_delay {request 290 result 330 axi 365 scan 290}
array set port_load {request 4.0}
source [file join [file dirname [info script]] gatun_ssu_interface.sdc]
source [file join [file dirname [info script]] gatun_ssu_resets.sdc]

sdc_guard::end
