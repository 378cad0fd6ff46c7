# Spare cells of a Ventnor-AGU database against the spare list: present, in place, unused

set start_time [clock seconds]
set failures {}
set db_path [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/ventnor_agu/6_final.odb"}]
set list_path [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "eco/spares.tsv"}]

proc fail {reason} {
    global failures
    lappend failures $reason
}

proc finish {} {
    global failures start_time
    puts "run time [expr {[clock seconds] - $start_time}] s"
    if {[llength $failures] > 0} {
        puts "SPARES FAIL [join [lrange $failures 0 4] {; }][expr {[llength $failures] > 5 ? " (and [expr {[llength $failures] - 5}] more)" : ""}]"
        exit 1
    }
    puts "SPARES PASS"
    exit 0
}

# Spare list
set spares [dict create]
if {![file isfile $list_path]} {
    fail "no spare list at $list_path"
    finish
}
set file [open $list_path]
set line_number 0
foreach line [split [read $file] "\n"] {
    incr line_number
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
        fail "$list_path line $line_number: [llength $fields] fields, not 8"
        continue
    }
    lassign $fields name cell x y orient cluster tie leaves
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        fail "$list_path line $line_number: place $x $y"
        continue
    }
    dict set spares $name [list $cell $x $y $orient $cluster $tie $leaves]
}
close $file
if {[dict size $spares] == 0} {
    fail "no spares in $list_path"
}

# Database
if {![file isfile $db_path]} {
    fail "no database at $db_path"
    finish
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $db_path}] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "cannot read $db_path"
    finish
}
set block [[$db getChip] getBlock]
set dbu [$block getDefUnits]
puts "database [file normalize $db_path]"
puts "list [file normalize $list_path], [dict size $spares] cells"

# Cells named as spares but not listed
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        fail "[$inst getName] is not in the list"
    }
}

# Each listed cell
set counts [dict create]
set gates 0
set flops 0
set ties 0
foreach {name entry} $spares {
    lassign $entry cell x y orient cluster tie leaves
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $cell} {
        fail "$name is [$master getName], listed as $cell"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - round($x * $dbu)) > 0 || abs($inst_y - round($y * $dbu)) > 0 || [$inst getOrient] ne $orient} {
        fail [format "%s is at %.3f %.3f %s, listed at %s %s %s" $name [expr {double($inst_x) / $dbu}] \
            [expr {double($inst_y) / $dbu}] [$inst getOrient] $x $y $orient]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }

    # Tie cells drive only listed spares
    if {$tie eq "-"} {
        incr ties
        if {![string match TIELO* [$master getName]]} {
            fail "$name is listed as a tie cell but is [$master getName]"
            continue
        }
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} {
            fail "$name drives no net"
            continue
        }
        if {[$net getBTermCount] > 0} {
            fail "tie net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            if {![dict exists $spares [$load getName]] || [lindex [dict get $spares [$load getName]] 5] ne $name} {
                fail "tie net [$net getName] of $name reaches [$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![$inst isDoNotTouch]} {
            fail "$name is not dont_touch"
        }
        continue
    }

    # Spares: inputs on their tie net, outputs open
    if {![dict exists $spares $tie]} {
        fail "$name names tie cell $tie, which is not listed"
        continue
    }
    set tie_inst [$block findInst $tie]
    set tie_net [expr {$tie_inst eq "NULL" ? "NULL" : [[$tie_inst findITerm L] getNet]}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                fail "$name/$pin is open"
            } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
                fail "$name/$pin is on [$net getName], not on the net of $tie"
            }
        } elseif {$net ne "NULL"} {
            set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
            if {$loads > 0} {
                fail "$name/$pin drives $loads loads on [$net getName]"
            }
        }
    }
    if {[$master isSequential]} {
        incr flops
        foreach leaf [split $leaves ,] {
            lassign [split $leaf :] root net_name distance
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getITermCount] < 2} {
                fail "$name: leaf $net_name of $root is not in the database"
            }
        }
        if {$leaves eq "-"} {
            fail "$name: no clock leaf listed"
        }
    } else {
        incr gates
        if {![$inst isDoNotTouch]} {
            fail "$name is not dont_touch"
        }
    }
    dict incr counts $cluster
}

puts ""
puts [format "%-10s %6s" Cluster Spares]
dict for {cluster count} $counts {
    puts [format "%-10s %6d" $cluster $count]
}
puts [format "%-10s %6d (%d gates, %d flops), %d tie cells" Total [expr {$gates + $flops}] $gates $flops $ties]
finish
