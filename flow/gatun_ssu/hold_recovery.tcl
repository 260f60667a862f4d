# Hold cells that the routed design no longer needs. Repair before and during global routing adds hold
# cells on estimated wires, up to its margin. On the extracted wires of the routed design, a hold cell
# whose paths keep at least hold_keep ps of hold in every scene without it, and whose removal costs no
# setup below the margin, is taken out; one that does not is put back where it stood. Setup paths through
# a removed cell only gain.

proc hold_scenes {} {
    lmap scene [sta::scenes] { expr {[$scene name] eq "slew_slow" ? [continue] : [$scene name]} }
}

# worst hold through each load pin in every scene, and worst setup at the slow corner of every mode
proc load_slacks {loads} {
    set hold 1e6
    set setup 1e6
    foreach pin $loads {
        foreach scene [hold_scenes] {
            set hold [expr {min($hold, [slack_through [get_pins $pin] min $scene])}]
            if {[string match *slow $scene]} {
                set setup [expr {min($setup, [slack_through [get_pins $pin] max $scene])}]
            }
        }
    }
    list $hold $setup
}

proc recover_hold_cells {hold_keep} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[regexp {(?:^|[./])hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    set removed 0
    set kept 0
    set nets {}
    set placed {}
    foreach name [lsort $names] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set in_net [$input getNet]
        set out_net [$output getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} continue
        set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
        if {![llength $loads]} continue
        lassign [load_slacks $loads] hold_before setup_before
        # a hold cell takes 8 ps or more at FF, so one with less spare than that stays without a trial
        if {$hold_before < $hold_keep + 8} { incr kept; continue }
        set master [[$inst getMaster] getName]
        set location [location_of $output]
        set in_name [$in_net getName]
        set out_name [$out_net getName]

        remove_buffers $name
        lassign [load_slacks $loads] hold_after setup_after
        if {$hold_after >= $hold_keep && ($setup_after >= $::setup_margin || $setup_after >= $setup_before - 0.05)} {
            incr removed
            dict set nets $in_name 1
            dict set nets $out_name 1
            continue
        }
        # put it back before the same loads
        set buffer [insert_buffer -buffer_cell $master -load_pins [lmap pin $loads { get_pins $pin }] \
                        -location $location -buffer_name hold -net_name hold]
        lappend placed [get_full_name $buffer]
        dict set nets $in_name 1
        dict set nets $out_name 1
        dict set nets [[[[$::block findInst [get_full_name $buffer]] findITerm Y] getNet] getName] 1
        incr kept
    }
    puts $::report [format "hold recovery: %d of %d hold cells taken out, %d kept or put back (%d put back)" \
        $removed [llength $names] $kept [llength $placed]]
    # nets by name, since a later removal can merge a net that an earlier one left
    set found {}
    foreach net_name [dict keys $nets] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL"} { lappend found $net }
    }
    list $found $placed
}
