lassign $argv top out_dir sdc file_list blackboxes

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner in three thresholds, RVT first because the first file sets the time unit
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram7_256x32 fakeram7_64x28 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and scan flops and lockup latches are added in the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

set boxes [concat {*}[lmap box $blackboxes { list -blackbox $box }]]
set files [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top $top -ignore_assertions -unit_per_file {*}$boxes $files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages
report_results
report_estimate -path_count 10
write_netlist $out_dir/netlist.v
