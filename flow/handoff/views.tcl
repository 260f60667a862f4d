source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

source [file join [file dirname [info script]] .. port_nets.tcl]

# the hand-off constraints of the corner without port drivers, whose slew would go into every input arc
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the final layout's parasitics as the sign-off extracts them (flow/extract.tcl)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# the model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
# the clock tree path arcs with the constraints' derates, which the writer leaves out of them; a hardened
# block's clock pin counts with the block's own arcs
source [file join [file dirname [info script]] .. clock_tree_arcs.tcl]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_ports [lsort -unique $clock_ports]
set block_models {}
if {[info exists ::env(HANDOFF_BLOCK_MODELS)]} { set block_models $::env(HANDOFF_BLOCK_MODELS) }
clock_tree_arcs::rewrite $out/${design}_$corner.lib $clock_ports $block_models

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}
