# Holds a revised Ventnor-AGU database to the ECO rules against the frozen base

set_thread_count 2
set start_time [clock seconds]
set failures {}
set move_limit 300
set balance 0.05
set core_chains 15

proc fail {reason} {
    global failures
    lappend failures $reason
}

# Shapes of one list that the other lacks, counted as a multiset
proc unmatched {old new} {
    set count {}
    foreach shape $old {
        dict incr count $shape
    }
    foreach shape $new {
        dict incr count $shape -1
    }
    set removed {}
    set added {}
    dict for {shape number} $count {
        for {set i 0} {$i < $number} {incr i} {
            lappend removed $shape
        }
        for {set i $number} {$i < 0} {incr i} {
            lappend added $shape
        }
    }
    return [list [lsort -dictionary $removed] [lsort -dictionary $added]]
}

proc counted {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc finish {} {
    global failures start_time
    puts "run time [expr {[clock seconds] - $start_time}] s"
    if {[llength $failures] > 0} {
        puts "REVISION FAIL [join $failures {; }]"
        exit 1
    }
    puts "REVISION PASS"
    exit 0
}

# Databases
set paths [dict create \
    base [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/ventnor_agu/6_final.odb"}] \
    revision [expr {[info exists ::env(REVISION_DB)] ? $::env(REVISION_DB) : "build/ventnor_agu_eco/6_final.odb"}]]
dict for {role path} $paths {
    if {![file isfile $path]} {
        fail "no $role database at $path"
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"
            || [[$db getChip] getBlock] eq "NULL"} {
        fail "cannot read the $role database $path"
        continue
    }
    set block($role) [[$db getChip] getBlock]
    puts "$role [file normalize $path]"
}
if {[llength $failures] > 0} {
    finish
}
set base $block(base)
set revision $block(revision)

# The flow reads Liberty before it writes a database, so the masters carry the
# sequential flag. A database without it would show no new flop at all.
foreach role {base revision} {
    set sequential 0
    foreach inst [$block($role) getInsts] {
        if {[[$inst getMaster] isSequential]} {
            incr sequential
        }
    }
    if {$sequential == 0} {
        fail "no sequential master in the $role database"
    }
}

# Moved, removed and added instances
# Fillers are left out, since the finish stage removes them and fills the
# rows again after every change.
set kept 0
set moved {}
set removed {}
set resized 0
set fillers(base) 0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers(base)
        continue
    }
    incr kept
    set other [$revision findInst [$inst getName]]
    if {$other eq "NULL"} {
        lappend removed [$inst getName]
        continue
    }
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
        lappend moved [$inst getName]
    }
    if {[$master getName] ne [[$other getMaster] getName]} {
        incr resized
    }
}

set added {}
set fillers(revision) 0
foreach inst [$revision getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers(revision)
    } elseif {[$base findInst [$inst getName]] eq "NULL"} {
        lappend added $inst
    }
}

puts ""
puts [format "%-34s %8s %8s" "Instances" base revision]
puts [format "%-34s %8d %8d" "  fillers, left out" $fillers(base) $fillers(revision)]
puts [format "%-34s %8d %8d" "  other cells" $kept [expr {$kept - [llength $removed] + [llength $added]}]]
puts [format "%-34s %8s %8d" "  moved (limit $move_limit)" "" [llength $moved]]
puts [format "%-34s %8s %8d" "  removed" "" [llength $removed]]
puts [format "%-34s %8s %8d" "  added" "" [llength $added]]
puts [format "%-34s %8s %8d" "  other master in place" "" $resized]
foreach name [lrange $moved 0 9] {
    set from [$base findInst $name]
    set to [$revision findInst $name]
    puts "  moved $name [$from getLocation] [$from getOrient] to [$to getLocation] [$to getOrient]"
}
if {[llength $moved] > $move_limit} {
    fail "[llength $moved] base instances moved, more than $move_limit"
}

# Macros and supply wiring
proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match BLOCK* [$master getType]]} {
            dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $found
}

proc supply_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend found [$net getName]
        }
    }
    return [lsort $found]
}

# Every special shape as layer or via, box and shape type
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set name [$via getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            lappend shapes "$name [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return $shapes
}

foreach role {base revision} {
    set macros($role) [macros $block($role)]
}
set changed_macros {}
dict for {name place} $macros(base) {
    if {![dict exists $macros(revision) $name]} {
        lappend changed_macros "$name removed"
    } elseif {[dict get $macros(revision) $name] ne $place} {
        lappend changed_macros "$name [dict get $macros(revision) $name], base $place"
    }
}
dict for {name place} $macros(revision) {
    if {![dict exists $macros(base) $name]} {
        lappend changed_macros "$name added"
    }
}

puts ""
puts [format "%-34s %8s %8s %8s" "Frozen" base revision changed]
puts [format "%-34s %8d %8d %8d" "  macros" [dict size $macros(base)] [dict size $macros(revision)] [llength $changed_macros]]
set supply_faults {}
foreach name [supply_nets $base] {
    set old [special_shapes [$base findNet $name]]
    set other [$revision findNet $name]
    if {$other eq "NULL"} {
        puts [format "%-34s %8d %8s" "  $name special shapes" [llength $old] -]
        lappend supply_faults "supply net $name not in the revision"
        continue
    }
    set new [special_shapes $other]
    lassign [unmatched $old $new] only_base only_revision
    set count [expr {[llength $only_base] + [llength $only_revision]}]
    puts [format "%-34s %8d %8d %8d" "  $name special shapes" [llength $old] [llength $new] $count]
    if {$count == 0} continue
    foreach shape [lrange $only_base 0 2] {
        puts "  $name only in the base: $shape"
    }
    foreach shape [lrange $only_revision 0 2] {
        puts "  $name only in the revision: $shape"
    }
    set first_base [expr {[llength $only_base] ? " ([lindex $only_base 0])" : ""}]
    set first_revision [expr {[llength $only_revision] ? " ([lindex $only_revision 0])" : ""}]
    lappend supply_faults "$name special wiring differs: [counted [llength $only_base] {base shape}]$first_base and [counted [llength $only_revision] {revision shape}]$first_revision unmatched"
}
foreach name [supply_nets $revision] {
    if {[$base findNet $name] eq "NULL"} {
        lappend supply_faults "supply net $name not in the base"
    }
}
foreach change [lrange $changed_macros 0 9] {
    puts "  macro $change"
}

if {[llength $changed_macros] > 0} {
    set more [expr {[llength $changed_macros] > 1 ? " and [expr {[llength $changed_macros] - 1}] more" : ""}]
    fail "[counted [llength $changed_macros] macro] moved or changed: [lindex $changed_macros 0]$more"
}
foreach fault $supply_faults {
    fail $fault
}

# New flops on existing clock leaves
# A leaf is a base net that reaches the clock pin of a flop. Clock gates are
# sequential too, but a net that feeds only gates is not a leaf.
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE"
                  && ![string match ICG* [$master getName]]}]
}

proc clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_of {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            lappend drivers [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return $drivers
}

set new_flops {}
foreach inst $added {
    if {[[$inst getMaster] isSequential]} {
        lappend new_flops $inst
    }
}

puts ""
puts [format "%-38s %-26s %-26s %s" "New flop" "Clock net" "Driver" "Leaf"]
if {[llength $new_flops] == 0} {
    puts "  none"
}
foreach flop $new_flops {
    set name [$flop getName]
    set pins [clock_pins $flop]
    set net_name -
    set driver -
    set verdict ok
    if {[llength $pins] != 1} {
        set verdict "[llength $pins] clock pins"
    } elseif {[[lindex $pins 0] getNet] eq "NULL"} {
        set verdict "clock pin open"
    } else {
        set net [[lindex $pins 0] getNet]
        set net_name [$net getName]
        set base_net [$base findNet $net_name]
        set driver [driver_of $net]
        if {$base_net eq "NULL"} {
            set verdict "net not in base"
        } else {
            set sinks 0
            foreach iterm [$base_net getITerms] {
                if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    incr sinks
                }
            }
            set base_driver [driver_of $base_net]
            if {$sinks == 0} {
                set verdict "drives no flop in base"
            } elseif {[llength $driver] != 1} {
                set verdict "[llength $driver] drivers"
            } elseif {$driver ne $base_driver} {
                set verdict "base driver $base_driver"
            } else {
                set verdict "ok, $sinks flops in base"
            }
        }
    }
    puts [format "  %-36s %-26s %-26s %s" $name $net_name [lindex [lindex $driver 0] 0] $verdict]
    if {![string match ok* $verdict]} {
        fail "new flop $name: $verdict"
    }
}

# Clock-path wiring
# The clock tree is frozen, so every base net from a clock port through
# buffers, inverters, delay cells and clock gates to the clock pins keeps its
# wire. Only the leaves that gain new flops may be routed again.
set clock_ports {clk axi_clk}

source flow/clock_paths.tcl

# Every routed shape as layer and box, or via and its origin
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {net} {
    global path_iterator wire_path path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes "[$via getName] [$shape getViaXY]"
            } else {
                lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    return [lsort $shapes]
}

set new_leaves {}
foreach flop $new_flops {
    foreach pin [clock_pins $flop] {
        if {[$pin getNet] ne "NULL"} {
            dict set new_leaves [[$pin getNet] getName] 1
        }
    }
}

if {[catch {clock_path_nets $base $clock_ports} clock_nets]} {
    fail "$clock_nets in the base"
    set clock_nets [dict create]
}
set compared 0
set routed(base) 0
set routed(revision) 0
set rerouted {}
foreach name [lsort [dict keys $clock_nets]] {
    if {[dict exists $new_leaves $name]} continue
    incr compared
    set old [wire_shapes [dict get $clock_nets $name]]
    if {[llength $old]} {
        incr routed(base)
    }
    set other [$revision findNet $name]
    if {$other eq "NULL"} {
        lappend rerouted [list $name "not in the revision"]
        continue
    }
    set new [wire_shapes $other]
    if {[llength $new]} {
        incr routed(revision)
    }
    if {$old ne $new} {
        lassign [unmatched $old $new] only_base only_revision
        lappend rerouted [list $name "[counted [llength $only_base] {base shape}] and [counted [llength $only_revision] {revision shape}] unmatched"]
    }
}

puts ""
puts [format "%-34s %8s %8s" "Clock-path nets" base revision]
puts [format "%-34s %8d" "  from [join $clock_ports { and }]" [dict size $clock_nets]]
puts [format "%-34s %8d" "  leaves of new flops, left out" [expr {[dict size $clock_nets] - $compared}]]
puts [format "%-34s %8d" "  compared" $compared]
puts [format "%-34s %8d %8d" "  with a routed wire" $routed(base) $routed(revision)]
puts [format "%-34s %8s %8d" "  rerouted" "" [llength $rerouted]]
foreach entry [lrange $rerouted 0 9] {
    puts "  rerouted [lindex $entry 0]: [lindex $entry 1]"
}
# An unrouted base would let every comparison pass.
if {$routed(base) == 0} {
    fail "no routed clock-path net in the base"
}
if {[llength $rerouted] > 0} {
    set names {}
    foreach entry [lrange $rerouted 0 9] {
        lappend names [lindex $entry 0]
    }
    set more [expr {[llength $rerouted] > 10 ? " and [expr {[llength $rerouted] - 10}] more" : ""}]
    fail "[counted [llength $rerouted] {clock-path net}] rerouted: [join $names {, }]$more"
}

# Scan chains
# Traced as in the floorplan check, from scan_in[i] through buffers, hold
# cells and inverters to the next SI pin or to scan_out[i].
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc scan_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Chain lengths of one block, the chain of every flop in chain_of, and the
# faults in chain_faults
proc trace_chains {block role} {
    global chain_of chain_faults
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm scan_in\[$chain\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend chain_faults($role) "chain $chain has no scan_in net"
            lappend lengths 0
            continue
        }
        set count 0
        set loads [scan_loads [$bterm getNet]]
        while {1} {
            if {[llength $loads] != 1} {
                lappend chain_faults($role) "chain $chain breaks after $count flops"
                break
            }
            set next [lindex $loads 0]
            if {$next eq "scan_out\[$chain\]"} break
            if {[string match scan_out* $next] || [dict exists $chain_of($role) [$next getName]]} {
                lappend chain_faults($role) "chain $chain runs into [expr {[string match scan_out* $next] ? $next : [$next getName]}]"
                break
            }
            dict set chain_of($role) [$next getName] $chain
            incr count
            set output [scan_output $next]
            if {$output eq "NULL"} {
                lappend chain_faults($role) "chain $chain ends at [$next getName] without an output"
                break
            }
            set loads [scan_loads $output]
        }
        lappend lengths $count
    }
    return $lengths
}

source scripts/spare_flops.tcl

foreach role {base revision} {
    set chain_of($role) {}
    set chain_faults($role) {}
    set lengths($role) [trace_chains $block($role) $role]
    set scan_flops($role) 0
    set spare_flops($role) 0
    foreach inst [$block($role) getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[unused_spare_flop $inst]} {
                incr spare_flops($role)
                continue
            }
            incr scan_flops($role)
            if {![dict exists $chain_of($role) [$inst getName]]} {
                lappend chain_faults($role) "scan flop [$inst getName] is on no chain"
            }
        }
    }
}

puts ""
puts [format "%-8s %8s %8s %8s" Chain base revision change]
for {set chain 0} {$chain < 16} {incr chain} {
    set old [lindex $lengths(base) $chain]
    set new [lindex $lengths(revision) $chain]
    puts [format "%-8s %8d %8d %+8d" $chain $old $new [expr {$new - $old}]]
}
puts [format "%-8s %8d %8d" "on chains" [dict size $chain_of(base)] [dict size $chain_of(revision)]]
puts [format "%-8s %8d %8d" "scan flops" $scan_flops(base) $scan_flops(revision)]
puts [format "%-8s %8d %8d" "spares" $spare_flops(base) $spare_flops(revision)]

foreach role {base revision} {
    foreach fault [lrange $chain_faults($role) 0 9] {
        fail "$role $fault"
    }
    if {[llength $chain_faults($role)] > 10} {
        fail "$role has [expr {[llength $chain_faults($role)] - 10}] more scan faults"
    }
}

foreach flop $new_flops {
    set name [$flop getName]
    if {[dict exists $chain_of(revision) $name]} {
        puts "new flop $name is on chain [dict get $chain_of(revision) $name]"
    } else {
        fail "new flop $name is on no chain"
    }
}

# Chains 0 to 14 hold the clk flops and are balanced against each other.
# Chain 15 holds the few axi_clk flops and only has to run end to end.
foreach role {base revision} {
    set core [lrange $lengths($role) 0 [expr {$core_chains - 1}]]
    set longest [tcl::mathfunc::max {*}$core]
    set shortest [tcl::mathfunc::min {*}$core]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    puts [format "%s clk chains %d to %d flops, spread %.2f%%, axi_clk chain %d flops" \
        $role $shortest $longest $spread [lindex $lengths($role) 15]]
    if {$longest == 0 || $longest - $shortest > $balance * $longest} {
        fail [format "$role clk chains %d to %d flops, not within %.0f%%" $shortest $longest [expr {100 * $balance}]]
    }
}

finish
