# Unused spare flops of a Ventnor-AGU database
# An unused spare flop joins no scan chain until a metal change uses it: its
# clock, scan enable and scan input are tied low and its output is open
# (specification, Spare cells). Read by the floorplan and revision checks.
proc tied_low {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstDriverInst]
    return [expr {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]}]
}

proc unused_spare_flop {inst} {
    set output [[$inst findITerm QN] getNet]
    return [expr {[tied_low $inst CLK] && [tied_low $inst SE] && [tied_low $inst SI]
                  && ($output eq "NULL" || [$output getITermCount] + [$output getBTermCount] == 1)}]
}
