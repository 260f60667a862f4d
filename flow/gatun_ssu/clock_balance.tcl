# slice clock balance on the routed top
# The slice trunk and the delay at the register tree's root were set on estimates at SS. The top's tree
# has more wire than a slice's, so it gains less at FF, and the slices' registers then run ahead of the
# top's by 25 to 55 ps at FF while they meet them within 18 ps at SS (run A6). On extracted wires, each
# slice pin gets or gives up delay buffers so that the worse of its two corners' misses is smallest.
# Edited clock nets lose their wires and are routed again.
source [file join [file dirname [info script]] slice_insertion.tcl]
lassign [slice_insertion slow] slow_early slow_late slow_insertion
lassign [slice_insertion fast] fast_early fast_late fast_insertion

proc arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} { set late 0.0 }
    if {![string is double -strict $early] || abs($early) > 1e6} { set early 0.0 }
    list $late $early
}

proc register_means {} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[[[$::block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        lassign [arrivals $pin] slow fast
        set late [expr {$late + $slow}]
        set early [expr {$early + $fast}]
        incr count
    }
    list [expr {$late / $count}] [expr {$early / $count}]
}

# a delay buffer leaves, its loads moving to its input net
proc take_out {name} {
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

proc delay_chain {pattern} {
    lsort -dictionary [lmap inst [$::block getInsts] { expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]} }]
}

# delay of one chain buffer at SS and FF, from the chain itself where it has one
proc buffer_delays {chain} {
    if {![llength $chain]} { return {25.0 14.0} }
    set name [lindex $chain 0]
    lassign [arrivals [get_pins $name/A]] slow_in fast_in
    lassign [arrivals [get_pins $name/Y]] slow_out fast_out
    list [expr {$slow_out - $slow_in}] [expr {$fast_out - $fast_in}]
}

proc clock_balance {} {
    set slices [lsort -dictionary [lmap inst [$::block getInsts] { expr {[[$inst getMaster] getName] eq "ssu_slice" ? [$inst getName] : [continue]} }]]
    lassign [register_means] slow_mean fast_mean
    set edited {}
    set nets {}
    foreach slice $slices {
        lassign [arrivals [get_pins $slice/clk]] slow fast
        set slow_miss [expr {$slow + $::slow_insertion - $slow_mean}]
        set fast_miss [expr {$fast + $::fast_insertion - $fast_mean}]
        set chain [delay_chain ${slice}_clock_delay*]
        lassign [buffer_delays $chain] slow_step fast_step

        # buffers to add (positive) or take out, the worse corner's miss smallest
        set best 0
        set best_miss [expr {max(abs($slow_miss), abs($fast_miss))}]
        for {set count [expr {-[llength $chain]}]} {$count <= 8} {incr count} {
            set miss [expr {max(abs($slow_miss + $count * $slow_step), abs($fast_miss + $count * $fast_step))}]
            if {$miss < $best_miss - 2.0} {
                set best $count
                set best_miss $miss
            }
        }
        puts $::report [format "clock balance: %s misses %+.1f ps at SS and %+.1f ps at FF, %+d delay buffers for %.1f ps" \
            $slice $slow_miss $fast_miss $best $best_miss]
        if {$best == 0} continue

        lassign [location_of [[$::block findInst $slice] findITerm clk]] x y
        for {set index 0} {$index < $best} {incr index} {
            set cell [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $slice/clk] \
                -location [list [expr {$x + 6.0 + $index}] [expr {$y - 4.0}]] -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
            set_dont_touch $cell
            lappend edited [get_full_name $cell]
        }
        # the chain's cells are held against repair, and odb refuses to rewire a held cell
        if {[llength $chain]} { unset_dont_touch [get_cells $chain] }
        for {set index 0} {$index < -$best} {incr index} {
            lappend nets [take_out [lindex $chain $index]]
        }
        set rest [lrange $chain [expr {max(0, -$best)}] end]
        if {[llength $rest]} { set_dont_touch [get_cells $rest] }
        lappend nets [[[$::block findInst $slice] findITerm clk] getNet]
    }
    foreach name $edited {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    return [list $edited [lsort -unique $nets]]
}
