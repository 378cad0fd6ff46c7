# Ventnor-AGU scan: flop swap after floorplan, chain stitching after global placement
#
# scan_replace crashes on ASAP7, so both steps edit the database directly.
# SDFHx* has only QN and its scan input is taken inverted onto QN, so every
# stage of a chain inverts. Shift patterns must allow for that.

set scan_chains 16
set core_chains 15

# Replace every DFFHQNx* by the SDFHx* of the same drive and flavour, with SE
# on scan_en and SI on one tie cell until the chains are stitched
proc swap_scan_flops {} {
    global tie_low_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L] connect $tie_net

    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $tie_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
}

# Port name (clk or axi_clk) behind a register's clock, through clock gates
proc clock_source {net} {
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
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "clock net [$net getName] is not driven by a port or a clock gate"
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a loop from the west edge: east along the upper
# half and back west along the lower half
proc snake_order {flops} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list {*}[flop_centre $flop] $flop]
    }
    set by_height [lsort -integer -index 1 $keyed]
    set half [expr {[llength $by_height] / 2}]
    set lower [lrange $by_height 0 [expr {$half - 1}]]
    set upper [lrange $by_height $half end]
    set ordered {}
    foreach entry [lsort -integer -index 0 $upper] {
        lappend ordered [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 $lower] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Remove a net that drives nothing, with the buffer or tie that drove it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

# Stitch 16 chains by placement: 15 on clk in horizontal strips of equal
# count (north strip first), one on axi_clk, scan_in[i] to scan_out[i]
proc stitch_scan_chains {} {
    global scan_chains core_chains
    set block [ord::get_db_block]

    set domains {clk {} axi_clk {}}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
        }
    }
    if {[dict size $domains] != 2} {
        error "scan: registers on clocks other than clk and axi_clk: [dict keys $domains]"
    }

    set core_flops {}
    foreach flop [dict get $domains clk] {
        lappend core_flops [list {*}[flop_centre $flop] $flop]
    }
    set core_flops [lsort -integer -decreasing -index 1 $core_flops]
    set chains {}
    set total [llength $core_flops]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set strip {}
        foreach entry [lrange $core_flops $first $last] {
            lappend strip [lindex $entry 2]
        }
        lappend chains [snake_order $strip]
    }
    lappend chains [snake_order [dict get $domains axi_clk]]

    set tie_net [$block findNet scan_tie_low]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in\[$chain\]]
            $scan_in connect $previous
        }
        foreach flop [lindex $chains $chain] {
            set scan_pin [$flop findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$flop getName]_scan]
            }
            set previous [$output getNet]
        }

        # scan_out is tied low in the RTL; the tie and its buffer go
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL"} {
            remove_dead_net $tied
        }
        puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
    }
    if {$tie_net ne "NULL"} {
        remove_dead_net $tie_net
    }
}
