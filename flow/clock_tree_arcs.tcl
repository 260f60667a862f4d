# The min and max clock tree path arcs of a timing model, as flat timing under the constraints gives them.
#
# The model writer leaves the constraints' derates out of these arcs alone: on layout B49 at SS its
# max_clock_tree_path of the slice was 290.9 ps where flat timing with the derates put the latest register
# at 305.5 ps (5%), while its setup, hold and clock-to-output arcs agreed with flat timing within 1 ps. So
# after write_timing_model each table of these arcs is rewritten from the timer: for each slew of its index,
# the earliest early and the latest late arrival of that edge at the clock pins of the registers that the
# port clocks, counted from the edge at the port. A hardened block's clock pin counts with the block's own arcs at the slew on that pin, read
# from its model (block_models: a dict of master and Liberty file).

namespace eval clock_tree_arcs {}

# the text range of the group of PORT in the model
proc clock_tree_arcs::pin_range {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} { set start [string first "pin($port)" $text] }
    if {$start < 0} { error "clock tree arcs: no pin $port in the model" }
    set next [string first "pin(" $text [expr {$start + 4}]]
    if {$next < 0} { set next [string length $text] }
    return [list $start $next]
}

# {"sense kind" {edge {template values}}} of the clock tree path arcs on PORT; the writer gives registers
# that see the port's edge as the same transition a positive_unate arc, and those behind an inverter a
# negative_unate one
proc clock_tree_arcs::tables {text port} {
    set group [string range $text {*}[pin_range $text $port]]
    set found {}
    set pattern {timing_sense\s*:\s*(positive|negative)_unate\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\((\w+)\)\s*\{\s*values\("([^"]*)"\);}
    foreach {all sense kind rise_template rise fall_template fall} [regexp -all -inline $pattern $group] {
        dict set found "$sense $kind" [list rise [list $rise_template [split $rise ,]] fall [list $fall_template [split $fall ,]]]
    }
    return $found
}

proc clock_tree_arcs::index {text template} {
    set at [string first "lu_table_template($template)" $text]
    set found [regexp -start $at -inline {index_1\("([^"]*)"\)} $text]
    if {$at < 0 || ![llength $found]} { error "clock tree arcs: no index of template $template" }
    return [split [lindex $found 1] ,]
}

proc clock_tree_arcs::interpolate {slews values slew} {
    set last [expr {[llength $slews] - 2}]
    set at 0
    while {$at < $last && $slew > [lindex $slews [expr {$at + 1}]]} { incr at }
    set s0 [lindex $slews $at]
    set s1 [lindex $slews [expr {$at + 1}]]
    set v0 [lindex $values $at]
    set v1 [lindex $values [expr {$at + 1}]]
    return [expr {$v0 + ($slew - $s0) / ($s1 - $s0) * ($v1 - $v0)}]
}

# a block's own arc of KIND and EDGE on its pin: {slews values}, read once from its model
proc clock_tree_arcs::block_arc {master pin kind edge} {
    variable block_texts
    variable block_arcs
    if {![dict exists $block_arcs $master $pin]} {
        set text [dict get $block_texts $master]
        set arcs [tables $text $pin]
        if {![dict exists $arcs "positive min"] || ![dict exists $arcs "positive max"] || [dict size $arcs] != 2} {
            error "clock tree arcs: the model of $master has no plain min and max arc on $pin"
        }
        dict for {key edges} $arcs {
            dict for {e table} $edges {
                lassign $table template values
                dict set block_arcs $master $pin [lindex $key 1] $e [list [index $text $template] $values]
            }
        }
    }
    return [dict get $block_arcs $master $pin $kind $edge]
}

# The earliest early (min) or latest late (max) arrival of TRANSITION at the clock pins of the registers of
# the clocks from PORT that see the port's edge as the same transition (SENSE positive) or as the other one
# (negative), counted from the port's edge that causes it. A pin's transitions from the two edges come half
# a period apart, so the one that the rising edge gives is the earlier.
proc clock_tree_arcs::measure {port kind sense transition} {
    variable block_texts
    set cause [expr {$sense eq "positive" ? $transition : ($transition eq "rise" ? "fall" : "rise")}]
    set edge_time [get_property [get_ports $port] arrival_${kind}_$cause]
    set found {}
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] { get_full_name $source }]
        if {$port ni $sources} continue
        foreach pin [all_registers -clock $clock -clock_pins] {
            set late_rise [get_property $pin arrival_max_rise]
            set late_fall [get_property $pin arrival_max_fall]
            set arrival [get_property $pin arrival_${kind}_$transition]
            if {![string is double -strict $late_rise] || ![string is double -strict $late_fall] || \
                ![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            if {($late_rise > $late_fall) != ($sense eq "negative")} continue
            set arrival [expr {$arrival - $edge_time}]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[dict exists $block_texts $master]} {
                lassign [block_arc $master [get_property $pin lib_pin_name] $kind $transition] slews values
                set arrival [expr {$arrival + [interpolate $slews $values [get_property $pin slew_${kind}_$transition]]}]
            }
            lappend found $arrival
        }
    }
    if {![llength $found]} { error "clock tree arcs: no $sense register arrival for $port" }
    return [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
}

# rewrites the arcs on PORTS in LIB_FILE; BLOCK_MODELS: {master file} of hardened blocks inside the level
proc clock_tree_arcs::rewrite {lib_file ports {block_models {}}} {
    variable block_texts {}
    variable block_arcs {}
    dict for {master file} $block_models {
        set stream [open $file]
        dict set block_texts $master [read $stream]
        close $stream
    }
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    foreach port $ports {
        set arcs [tables $text $port]
        if {![dict exists $arcs "positive min"] || ![dict exists $arcs "positive max"]} {
            error "clock tree arcs: the model has no min and max arc on $port"
        }
        dict for {key edges} $arcs {
            lassign $key sense kind
            dict for {transition table} $edges {
                lassign $table template values
                set measured {}
                foreach slew [index $text $template] {
                    set_input_transition $slew [get_ports $port]
                    lappend measured [format %.2f [measure $port $kind $sense $transition]]
                }
                # the values of this arc: after its sense, timing type and cell_TRANSITION in the port's group
                lassign [pin_range $text $port] start next
                set pattern "timing_sense\\s*:\\s*${sense}_unate\\s*;\\s*timing_type\\s*:\\s*${kind}_clock_tree_path"
                if {![regexp -start $start -indices $pattern $text at] || [lindex $at 0] > $next} {
                    error "clock tree arcs: no $sense $kind arc on $port"
                }
                set at [string first "cell_$transition\(" $text [lindex $at 1]]
                set open [string first "values(\"" $text $at]
                set close [string first "\")" $text $open]
                if {$at < 0 || $open < 0 || $close < 0 || $close > $next} { error "clock tree arcs: no $sense $kind $transition table on $port" }
                puts "clock tree arcs: $port $sense ${kind}_clock_tree_path $transition [join $values ,] -> [join $measured ,]"
                set text [string replace $text $open [expr {$close + 1}] "values(\"[join $measured ,]\")"]
            }
        }
        set_input_transition 0 [get_ports $port]
    }
    set stream [open $lib_file w]
    puts -nonewline $stream $text
    close $stream
}
