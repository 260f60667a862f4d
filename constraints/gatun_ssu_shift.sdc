# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# scan shift from the tester
set_case_analysis 1 [get_ports {scan_mode scan_en}]

array set port_delay {request 4000 result 4000 axi 4000 scan 4000}
array set port_load {request 8.0}
source [file join [file dirname [info script]] gatun_ssu_interface.sdc]

# resets from the tester, scan_mode routes them past the synchronizers
set_input_delay {*}$core_clock -max 4000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 4000 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
set_input_delay {*}$jtag_clock -max 16000 [get_ports trst_n]
set_input_delay {*}$jtag_clock -min 0 [get_ports trst_n]

sdc_guard::end
