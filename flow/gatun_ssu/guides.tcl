set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_boxes [dict create]
source $::env(PLACEMENT_REGIONS)

# Two registers stand apart from their units. The column's reset copy is under slice 2, halfway between
# its driver in the south band and its loads beside every slice. Each bit of the readout's row select
# gates one data sram's outputs before the merge, and is at that sram's read pins, so that the select
# does not travel out from the control and the data back.
proc region_of {name} {
    set name [string map {\\ {}} $name]
    switch -regexp -matchvar found -- $name {
        {^u_reqdist\.g_port\[(\d)\]\.} -
        {^reset_west_q\[(\d)\]} -
        {^hold_port\[(\d)\]} { return west_[lindex $found 1] }

        {^u_rescol\.g_port\[(\d)\]\.} { return east_[lindex $found 1] }

        {^u_scache\.u_readout\.fill_data\[(\d+)\]} { return corner_[expr {[lindex $found 1] / 128}] }
        {^u_scache\.u_readout\.fill_line\[(\d+)\]} { return corner_[expr {[lindex $found 1] / 18}] }
        {^u_scache\.u_readout\.(fill_beat|pass)\[(\d+)\]} { return corner_[expr {[lindex $found 2] / 4}] }
        {^u_scache\.g_queue\[(\d)\]\.u_missq\.g_far\.} -
        {^(link_valid|link_invalidate|link_write|merge_busy|merge_idle)\[(\d)\]} { return corner_[lindex $found end] }
        {^link_addr\[(\d+)\]} { return corner_[expr {[lindex $found 1] / 6}] }
        {^link_wdata\[(\d+)\]} { return corner_[expr {[lindex $found 1] / 28}] }
        {^(lag_valid|lag_invalidate)\[(\d)\]} { return corner_[expr {[lindex $found 2] / 3 + 1}] }

        {^(read_relay_\w+|cache_\w+_relay|atlas_base_relay|axi_error_relay)\M} { return corner_2 }

        {^u_mbist([0-3])\.} -
        {^reset_slice_q\[(\d)\]} -
        {^reset_test_q\[(\d)\]} -
        {^(start|clear|capture)_region\[([0-3])\]} { return mbist_[lindex $found end] }
        {^slice_fail_flags\[(\d+)\]} { return mbist_[expr {[lindex $found 1] / 20}] }
        {^reset_column_q\M} { return mbist_2 }

        {^u_scache\.g_data\[(\d)\]\.u_sram\.(bist_fail|check_\w+)\M} { return check_[lindex $found 1] }
        {^u_scache\.u_readout\.sram_select\[(\d)\]} { return check_[lindex $found 1] }
        {^u_scache\.g_data\[(\d)\]\.} { return data_[lindex $found 1] }
        {^u_scache\.u_ctrl\.(beat_\w+|m_axi_\w+)\M} { return axi }
        {^u_scache\.(u_ctrl\.|reset_control_q)} { return control }
        {^(u_scache|u_mbist4)\.} -
        {^(reset_north_q|cache_\w+_north|atlas_base_north|axi_error_north|cache_fail_flags)\M} -
        {^(start|clear|capture)_region\[4\]} { return cache }

        {^(u_apb|u_tap|u_mbist_seq|u_reset_core|u_reset_apb)\.} -
        {^(reset_root_q|reset_south_q|done_south)\M} { return south }
    }
    return ""
}

# each unit is held inside its region
set members [dict create]
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    if {$region ne ""} { dict lappend members $region $inst }
}

# Cells that no rule names join the region of the cells that they connect, where these lie in one region
# or in one group of neighbouring regions. Global placement keeps every other cell out of a region, so
# the logic between a unit's registers would otherwise stand outside its region.
proc neighbourhood {region} {
    if {[regexp {^(?:data|check)_(\d)$} $region -> index]} { return sram_$index }
    if {$region in {axi control cache}} { return column }
    return $region
}

set assigned [dict create]
dict for {name insts} $members {
    foreach inst $insts { dict set assigned $inst $name }
}
set loose [lmap inst [$block getInsts] {
    if {[dict exists $assigned $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set inst
}]

# A net of many pins (clock, reset, scan enable) says nothing of where a cell belongs. A cell on the read
# pins of a cache sram belongs with its read compare.
for {set pass 1} {$pass <= 4} {incr pass} {
    set joined {}
    foreach inst $loose {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $assigned $neighbour]} continue
                set region [dict get $assigned $neighbour]
                if {[[$neighbour getMaster] isBlock] && [string match rd_out* [[$other getMTerm] getName]]} {
                    regsub {^data_} $region check_ region
                }
                dict incr votes $region
            }
        }
        if {[dict size $votes] == 0} continue
        if {[llength [lsort -unique [lmap region [dict keys $votes] { neighbourhood $region }]]] != 1} continue
        lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {[llength $joined] == 0} break
    foreach {inst region} $joined {
        dict set assigned $inst $region
        dict lappend members $region $inst
    }
    set loose [lmap inst $loose { if {[dict exists $assigned $inst]} continue; set inst }]
    utl::info FLW 32 "placement regions, pass $pass: [expr {[llength $joined] / 2}] cells join their neighbours' regions"
}

dict for {name boxes} $region_boxes {
    if {![dict exists $members $name]} { utl::error FLW 31 "placement region $name: no instance matches" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] { $group addInst $inst }
    utl::info FLW 30 "placement region $name: [llength [dict get $members $name]] instances"
}
