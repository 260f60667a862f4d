# Guards that every mode's constraints load first.
#
# A get_* call whose pattern matches nothing returns an empty list with a warning, and the constraint that
# it feeds then holds nothing, without an error. Between sdc_guard::begin and sdc_guard::end every getter
# that the constraint files call stops with an error instead, on an empty result or on a pattern of a list
# that matches nothing (a call given -quiet excepted). Calls from procedures, such as the sign-off's
# helpers, are left as they are.
#
# register_pins names a register by its variable in the RTL. Synthesis names a register bit after that
# variable, with a tag of the cell's kind behind it (bist_en_q$_SDFF_PP0_, u_mbist0.bist_en$_DFF_P_), and
# other netlist writers add _reg; the tag changes with the kind of register, the name does not.

# the resolver of the hand-off constraints gives these commands forms of its own
if {[info exists ::sdc_guard_resolving]} return

namespace eval sdc_guard {
    variable getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                      all_inputs all_outputs all_clocks all_registers}
    variable level 0
}

# the getters as the caller of begin sees them are checked; a begin after constraints that stopped with
# an error, whose end never came, keeps the checked getters in place
proc sdc_guard::begin {} {
    variable getters
    variable level [expr {[info level] - 1}]
    foreach getter $getters {
        if {[llength [info commands ::$getter]] == 0} continue
        if {[llength [info commands ::sdc_guard::unchecked_$getter]]} continue
        rename ::$getter ::sdc_guard::unchecked_$getter
        proc ::$getter {args} [string map [list GETTER $getter] {
            set found [uplevel 1 [list ::sdc_guard::unchecked_GETTER {*}$args]]
            if {[info level] - 1 == $::sdc_guard::level} { ::sdc_guard::check GETTER $args $found }
            return $found
        }]
    }
}

# an empty result is an error, and so is each pattern of a list that matches nothing on its own
proc sdc_guard::check {getter arguments found} {
    if {"-quiet" in $arguments} return
    if {![llength $found]} { error "constraints: $getter $arguments matches nothing" }
    set patterns [lindex $arguments end]
    if {[string match all_* $getter] || [llength $patterns] < 2 || [string match -* $patterns]} return
    if {[llength $arguments] > 1 && [string match -* [lindex $arguments end-1]]} return
    foreach pattern $patterns {
        set alone [::sdc_guard::unchecked_$getter {*}[lrange $arguments 0 end-1] -quiet [list $pattern]]
        if {![llength $alone]} { error "constraints: $getter $pattern matches nothing" }
    }
}

proc sdc_guard::end {} {
    variable getters
    set restored 0
    foreach getter $getters {
        if {[llength [info commands ::sdc_guard::unchecked_$getter]] == 0} continue
        rename ::$getter ""
        rename ::sdc_guard::unchecked_$getter ::$getter
        incr restored
    }
    if {!$restored} { error "constraints: sdc_guard::end without sdc_guard::begin" }
}

# the pins PIN of the register cells of the RTL variable NAME, a pattern that matches COUNT registers
proc register_pins {name pin {count 1}} {
    set found {}
    foreach form [list "$name\$*" "${name}_reg"] {
        set found [concat $found [get_pins -quiet "$form/$pin"]]
    }
    if {[llength $found] != $count} {
        error "constraints: [llength $found] registers of $name have a pin $pin, not $count"
    }
    return $found
}
