# A net that bears the name of a port on another net is renamed by the netlist writer alone, and the SPEF
# would then name the port's net. Such nets are renamed here, before a netlist or parasitics are written;
# the hand-off's views and its extraction both source this, so that their names agree.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || ([$port getNet] ne "NULL" && [$net getId] == [[$port getNet] getId])} continue
    set name net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    if {[$block findNet $name] ne "NULL"} { error "[$net getName] can't be renamed $name, which is taken" }
    puts "port nets: net [$net getName] renamed $name"
    $net rename $name
}
