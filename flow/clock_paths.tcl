# Nets of the clock paths of a Ventnor-AGU database
# Every net from the named clock ports through buffers, inverters, delay cells
# and clock gates to the clock pins, as a dict of name and net. The revision's
# nets stage keeps their wires (flow/eco_functional_route.tcl), and
# scripts/check_revision.tcl compares them with the base.
proc clock_path_nets {block ports} {
    set found [dict create]
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no clock port $port"
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                set through [expr {[string match ICG* [$master getName]]
                                   && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
            } else {
                set inputs 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        incr inputs
                    }
                }
                set through [expr {[$master getType] eq "CORE" && $inputs == 1}]
            }
            if {!$through} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

