set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_boxes [dict create]
source $::env(PLACEMENT_REGIONS)

proc region_of {name} {
    set name [string map {\\ {}} $name]
    switch -regexp -matchvar found -- $name {
        {^u_reqdist\.g_port\[(\d)\]\.} -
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
        {^(start|clear|capture)_region\[([0-3])\]} { return mbist_[lindex $found end] }
        {^slice_fail_flags\[(\d+)\]} { return mbist_[expr {[lindex $found 1] / 20}] }

        {^u_scache\.g_data\[(\d)\]\.} { return data_[lindex $found 1] }
        {^u_scache\.u_ctrl\.(beat_\w+|m_axi_\w+)\M} { return axi }
        {^(u_scache|u_mbist4)\.} -
        {^(reset_north_q|cache_\w+_north|atlas_base_north|axi_error_north|cache_fail_flags)\M} -
        {^(start|clear|capture)_region\[4\]} { return cache }

        {^(u_apb|u_tap|u_mbist_seq|u_reset_core|u_reset_apb)\.} -
        {^(reset_root_q|reset_south_q|done_south)\M} { return south }
    }
    return ""
}

# each unit is held inside its region, and other cells may still use the room there
set members [dict create]
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    if {$region ne ""} { dict lappend members $region $inst }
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
