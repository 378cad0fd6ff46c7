# Ventnor-AGU scan chains stitched again by clock leaf once the tree is built

source flow/scan.tcl

# Leaves are ordered by distance, plus this much (um) for a step to a leaf
# of another parent, a little more than the mean step between the leaves of
# a chain (about 6 um). After routing, sibling leaves differ by under 10 ps
# at FF and leaves of different parents by up to 60 ps, which takes hold cells.
set parent_change_cost 8.0

# Port name behind a register's clock, through the tree and its clock gates
proc tree_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            error "clock net [$net getName] is not driven by a port, a buffer or a clock gate"
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc group_centre {flops} {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [flop_centre $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Order points {name x y group} into a short path from 'start' to 'end':
# nearest neighbour first, then 2-opt with both ends fixed. A step between
# groups costs 'group_cost' (um) on top of its length.
proc short_path {points start end group_cost} {
    set step [expr {$group_cost * [[ord::get_db_block] getDefUnits]}]

    set nodes [list [list start {*}$start start]]
    set pending $points
    while {[llength $pending] > 0} {
        set here [lrange [lindex $nodes end] 1 2]
        set best 0
        set best_cost ""
        for {set index 0} {$index < [llength $pending]} {incr index} {
            set cost [distance $here [lrange [lindex $pending $index] 1 2]]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        lappend nodes [lindex $pending $best]
        set pending [lreplace $pending $best $best]
    }
    lappend nodes [list end {*}$end end]

    foreach a $nodes {
        foreach b $nodes {
            set cost [distance [lrange $a 1 2] [lrange $b 1 2]]
            if {[lindex $a 3] ne [lindex $b 3]} {
                set cost [expr {$cost + $step}]
            }
            set costs([lindex $a 0],[lindex $b 0]) $cost
        }
    }
    set names {}
    foreach node $nodes {
        lappend names [lindex $node 0]
    }

    set count [llength $names]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                lassign [list [lindex $names $i] [lindex $names $i+1] [lindex $names $j] [lindex $names $j+1]] a b c d
                if {$costs($a,$b) + $costs($c,$d) > $costs($a,$c) + $costs($b,$d)} {
                    set names [lreplace $names $i+1 $j {*}[lreverse [lrange $names $i+1 $j]]]
                    set improved 1
                }
            }
        }
    }
    return [lrange $names 1 end-1]
}

# Stitch the 16 chains again by clock leaf: the clk flops are dealt leaf by
# leaf, north to south, into 15 chains of equal count and the axi_clk flops
# into the last, and each chain runs leaf after leaf from its scan_in pin to
# its scan_out pin. Runs after the tree is built and before hold repair,
# because hold cells left on the old connections would not be removed.
proc reorder_scan_chains {} {
    global scan_chains core_chains parent_change_cost
    set block [ord::get_db_block]

    # Flops by clock and leaf
    set domains {clk {} axi_clk {}}
    set leaf_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set domain [tree_source $leaf]
        if {![dict exists $leaf_flops [$leaf getName]]} {
            dict lappend domains $domain [$leaf getName]
        }
        dict lappend leaf_flops [$leaf getName] $inst
    }
    if {[dict size $domains] != 2} {
        error "scan: registers on clocks other than clk and axi_clk: [dict keys $domains]"
    }

    # Parent net of each leaf
    set leaf_parent {}
    dict for {leaf flops} $leaf_flops {
        set parent ""
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set parent [[$input getNet] getName]
                }
            }
        }
        dict set leaf_parent $leaf $parent
    }

    # Chain membership
    # Leaves are taken north to south by centre and cut into equal counts.
    # The leaf at a cut is split by height, so one link on each side of the
    # cut crosses leaves.
    set core_leaves {}
    foreach leaf [dict get $domains clk] {
        lappend core_leaves [list $leaf [lindex [group_centre [dict get $leaf_flops $leaf]] 1]]
    }
    set core_flops {}
    foreach entry [lsort -integer -decreasing -index 1 $core_leaves] {
        set keyed {}
        foreach flop [dict get $leaf_flops [lindex $entry 0]] {
            lappend keyed [list [lindex [flop_centre $flop] 1] $flop]
        }
        foreach item [lsort -integer -decreasing -index 0 $keyed] {
            lappend core_flops [list [lindex $entry 0] [lindex $item 1]]
        }
    }
    set members {}
    set total [llength $core_flops]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set groups {}
        foreach entry [lrange $core_flops $first $last] {
            dict lappend groups {*}$entry
        }
        lappend members $groups
    }
    set groups {}
    foreach leaf [dict get $domains axi_clk] {
        dict set groups $leaf [dict get $leaf_flops $leaf]
    }
    lappend members $groups

    # Order and stitch each chain
    set old_nets {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set groups [lindex $members $chain]
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set start [pin_centre $scan_in]
        set end [pin_centre $scan_out]

        # Piece of a split leaf gets its own centre
        set leaves {}
        dict for {leaf flops} $groups {
            lappend leaves [list $leaf {*}[group_centre $flops] [dict get $leaf_parent $leaf]]
        }
        set path [short_path $leaves $start $end $parent_change_cost]

        # Flops of each leaf from the end of the last leaf towards the next
        set order {}
        set entry $start
        for {set index 0} {$index < [llength $path]} {incr index} {
            set leaf [lindex $path $index]
            if {$index + 1 < [llength $path]} {
                set next [lindex $leaves [lsearch -exact -index 0 $leaves [lindex $path $index+1]]]
                set exit [lrange $next 1 2]
            } else {
                set exit $end
            }
            set points {}
            foreach flop [dict get $groups $leaf] {
                lappend points [list $flop {*}[flop_centre $flop] $leaf]
            }
            set flops [short_path $points $entry $exit 0.0]
            lappend order {*}$flops
            set entry [flop_centre [lindex $flops end]]
        }

        # Chain head: the net that fed the first scan input, behind any
        # port buffer on scan_in
        set previous [$scan_in getNet]
        while {1} {
            set next ""
            foreach iterm [$previous getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] \
                        && [llength [$previous getITerms]] == 1} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            if {$next eq "" || $next eq "NULL"} break
            set previous $next
        }

        foreach flop $order {
            set scan_pin [$flop findITerm SI]
            set old [$scan_pin getNet]
            if {$old ne "NULL"} {
                dict set old_nets [$old getName] 1
            }
            $scan_pin disconnect
            $scan_pin connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$flop getName]_scan]
            }
            set previous [$output getNet]
        }

        # Chain tail: the input of any port buffer in front of scan_out, or
        # the port itself
        set tail $scan_out
        set net [$scan_out getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} break
            set tail [$driver findITerm A]
            set net [$tail getNet]
        }
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] 1
        }
        $tail disconnect
        $tail connect $previous

        set crossings 0
        set length 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            set from [lindex $order $index-1]
            set to [lindex $order $index]
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
                incr crossings
            }
            incr length [distance [flop_centre $from] [flop_centre $to]]
        }
        puts [format "scan: chain %d has %d flops on %d leaves, %d links across leaves, %.0f um" \
            $chain [llength $order] [llength $path] $crossings [expr {$length / double([$block getDefUnits])}]]
    }

    # Old scan connections that now drive nothing
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_dead_net $net
        }
    }
}
