proc require_file {path} {
    if {![file readable $path]} {
        puts "result verdict FAIL missing input $path"
        exit 1
    }
    return $path
}

foreach name {CHECK_TOP CHECK_TOP_RUN CHECK_CORNER CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "result verdict FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set block ""
if {[info exists ::env(CHECK_BLOCK)]} {
    set block $::env(CHECK_BLOCK)
}

# kit libraries of the corner, one file a group and threshold as the platform lists them
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [require_file $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz]
    }
    read_liberty [require_file $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# the fakeram views hold one table for every corner
foreach size {256x32 64x28 256x256} {
    read_liberty [require_file $library_dir/fakeram7_$size.lib]
}

# netlists and parasitics of each level
if {$block ne ""} {
    read_verilog [require_file $::env(CHECK_BLOCK_RUN)/layout/final.v]
}
read_verilog [require_file $::env(CHECK_TOP_RUN)/layout/final.v]
link_design $::env(CHECK_TOP)

read_spef [require_file $::env(CHECK_TOP_RUN)/parasitics/$corner.spef]
set block_instances {}
if {$block ne ""} {
    set block_instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
    if {$block_instances eq {}} {
        puts "result verdict FAIL no instance of $block in $::env(CHECK_TOP)"
        exit 1
    }
    set block_spef [require_file $::env(CHECK_BLOCK_RUN)/parasitics/$corner.spef]
    foreach instance $block_instances {
        read_spef -path $instance $block_spef
    }
}

# port budgets count from the propagated arrival once the tree is built
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]

proc leaf_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}
