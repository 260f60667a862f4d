set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 10 "scan swap: $swapped flops to SDFH"
