# Ventnor-AGU routed ECO, the flavour swaps applied to the routed database

source flow/setup.tcl
source flow/eco_swap_names.tcl
read_libraries
read_db $swap_dir/$swap_from.odb
source flow/net_names.tcl

set block [ord::get_db_block]
set file [open $swap_dir/${swap_stage}_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr count
}
close $file
puts "flavour swaps applied: $count"

write_db $swap_dir/$swap_stage.odb
