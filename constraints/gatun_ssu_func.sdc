# every object list that these constraints name must match something (sdc_guard.tcl)
source [file join [file dirname [info script]] sdc_guard.tcl]
sdc_guard::begin

create_clock -name clk -period 727 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# Before the tree is built, each slice's clock pin is given the lead that the tree will give it, the slice's
# mean register insertion, because the slice's timing view carries that insertion in every arc.
if {![info exists ::clock_tree_built] && [info exists ::env(SLICE_INSERTION)]} {
    set_clock_latency -$::env(SLICE_INSERTION) [get_pins u_slice*/clk]
}

# scan chains and test mode held off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

array set port_delay {request 290 result 330 axi 365 scan 290}
array set port_load {request 4.0}
source [file join [file dirname [info script]] gatun_ssu_interface.sdc]
source [file join [file dirname [info script]] gatun_ssu_resets.sdc]

# The memory test controllers are idle in this mode, so their collar selects stay at their reset value of 0.
# Case analysis on the scan_mode and scan_en ports cannot reach these registers.
set_case_analysis 1 [register_pins u_mbist?.bist_en QN 5]

sdc_guard::end
