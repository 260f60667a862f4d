source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# A net that bears the name of a port on another net is renamed by the netlist writer alone, and the SPEF
# would then name the port's net. Such nets are renamed here, before the netlist and the SPEF are written.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || ([$port getNet] ne "NULL" && [$net getId] == [[$port getNet] getId])} continue
    set name net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    if {[$block findNet $name] ne "NULL"} { error "[$net getName] can't be renamed $name, which is taken" }
    puts "handoff: net [$net getName] renamed $name"
    $net rename $name
}

# the routed database's extraction, as the flow's final report makes it
if {$corner eq "SS"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/${design}_SS.spef
}

# the hand-off constraints of the corner without port drivers, whose slew would go into every input arc
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_SS.spef
set_propagated_clock [all_clocks]

# the model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}
