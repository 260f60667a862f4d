source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEWS_DIR)/ssu_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(VIEWS_DIR)/ssu_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ssu_slice.lef
}
