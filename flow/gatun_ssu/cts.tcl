# clock wires are estimated on m5, where the trunks run, unless extraction rules are read
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    source $::env(ESTIMATE_RULES_TCL)
}

source [file join [file dirname [info script]] slice_insertion.tcl]
source [file join [file dirname [info script]] scan_hops.tcl]
set ::scan_sites [scan_sites [ord::get_db_block]]
foreach corner $::env(CORNERS) {
    lassign [slice_insertion $corner] early late mean
    utl::info FLW 50 [format "slice clock insertion at %s: %.1f to %.1f ps, register mean %.1f ps" $corner $early $late $mean]
}

# The slices and srams leave the build here. post_cts.tcl gives the slices a trunk of their own from the
# clock entry and hangs the srams on early branches of the register tree. With the slices as sinks the
# tree builder balanced them through their views against the registers, and after routing the slices'
# registers arrived up to 58 ps off their partners at FF (run B34).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ssu_slice"} {
        unset_clock_latency [get_pins [$inst getName]/clk]
    } elseif {![string match fakeram* $master]} {
        continue
    }
    [$inst findITerm clk] disconnect
}

# the registers hang behind one buffer at the clock entry, below which the tree builder works alone
set clock_net [[$block findBTerm clk] getNet]
set registers [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
set box [[$block findBTerm clk] getBBox]
set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $registers] \
    -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] 4.0] -buffer_name clock_registers -net_name clock_registers]
set ::clock_register_root [get_full_name $root]
set tree_nets [list [[[[$block findInst $::clock_register_root] findITerm Y] getNet] getName]]
foreach port {pclk tck} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
