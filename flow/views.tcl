source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the routed tree stands, so the port budgets count from its mean register arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/ssu_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# the final layout's parasitics as the sign-off extracts them (flow/extract.tcl); the flow's own 6_final.spef
# put 8% more capacitance on the wires and moved the arcs by up to 17 ps
read_spef $::env(VIEWS_DIR)/ssu_slice.spef
set_propagated_clock [all_clocks]

# the model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(VIEWS_DIR)/ssu_slice_$corner.lib
# the clock tree path arcs with the constraints' derates, which the writer leaves out of them
source [file join [file dirname [info script]] clock_tree_arcs.tcl]
clock_tree_arcs::rewrite $::env(VIEWS_DIR)/ssu_slice_$corner.lib clk
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ssu_slice.lef
}

# mean register insertion, which the top's placement takes as the lead of each slice's clock pin
set insertion [open $::env(VIEWS_DIR)/ssu_slice_insertion_$corner.txt w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion

# The mean above lies midway between the early and the late arrival, while the top's clock tree is
# balanced on late arrivals (its registers' and the slices' pins'). The mean of the late arrivals at the
# registers is what the tree adds to a slice's pin on that scale: on layout B49 it reads 287.8 ps at SS
# against 266.0 ps midway, and in flat timing of a top balanced on the midway mean (layout B52) the
# slices' registers averaged 540.4 ps at SS against 496.4 ps for the top's.
set late {}
foreach pin [all_registers -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend late $arrival }
}
if {![llength $late]} { error "no register clock pin with a late arrival" }
set insertion [open $::env(VIEWS_DIR)/ssu_slice_insertion_late_$corner.txt w]
puts $insertion [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
close $insertion
