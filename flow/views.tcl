source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the routed tree stands, so the port budgets count from its mean register arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/ssu_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(VIEWS_DIR)/ssu_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ssu_slice.lef
}

# mean register insertion, which the top's placement takes as the lead of each slice's clock pin
set insertion [open $::env(VIEWS_DIR)/ssu_slice_insertion_$corner.txt w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion
