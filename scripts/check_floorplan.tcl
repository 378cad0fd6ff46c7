# Holds a Ventnor-AGU database and the flow settings to the floorplan and scan targets

source flow/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                  && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc judge {ok what} {
    global failures
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Outline and utilization
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
judge [expr {abs($core_width - 2 * $core_height) <= 0.06}] \
    "core is twice as wide as tall ([um [$core dx]] x [um [$core dy]] um)"

# The outline target is a starting utilization of 45%, which the floorplan
# stage sizes the core for. The bound of 50% on later stages is the project's
# own guard for the routing of the logic; it is not a target. The spare cells
# and their tie cells (names spare_*, specification, Spare cells) are a
# reserve placed into free sites of the routed base, so the guard counts the
# cells without them, and their share is reported beside it.
set used 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    } else {
        set used [expr {$used + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set total [expr {100.0 * ($used + $spare_area) / $core_area}]
judge [expr {$utilization >= 40.0 && $utilization <= 50.0}] \
    "core utilization without spares [format %.2f $utilization]% is within 40 to 50%\
 (with $spare_count spare and tie cells [format %.2f $total]%)"

# Pins by edge and layer
proc pin_edge {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

proc wanted_edge {name} {
    switch -glob $name {
        iss_* { return north }
        rbus* { return east }
        dc_* - sq_* { return south }
        default { return west }
    }
}

set edge_layers {north {M3 M5} east {M4 M6} south {M3 M5} west {M4}}
set misplaced 0
set wrong_layer 0
set north_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    incr supply_pins
                }
            }
        }
        continue
    }
    if {[llength $bpins] != 1} {
        puts "  $name has [llength $bpins] pins"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    if {$edge ne [wanted_edge $name]} {
        puts "  $name is on the $edge edge"
        incr misplaced
    }
    if {$layer ni [dict get $edge_layers [wanted_edge $name]]} {
        puts "  $name is on $layer"
        incr wrong_layer
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set position($name) [list $centre_x $centre_y]
    set pin_layer($name) $layer
    if {$edge eq "north"} {
        lappend north_pins [list $centre_x $name]
    }
}
judge [expr {$misplaced == 0}] "every port has one pin on its edge ($misplaced off)"
judge [expr {$wrong_layer == 0}] "pin layers follow the edge ($wrong_layer off)"
judge [expr {$supply_pins > 0}] "supply pins lie on the M6 straps ($supply_pins shapes)"

set edge_supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set near [expr {round(1.0 * $dbu)}]
            if {[$box xMin] < [$die xMin] + $near || [$box xMax] > [$die xMax] - $near
                    || [$box yMin] < [$die yMin] + $near || [$box yMax] > [$die yMax] - $near} {
                lappend edge_supply [list [[$box getTechLayer] getName] [corners $box]]
            }
        }
    }
}
set shorted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            foreach supply $edge_supply {
                if {[lindex $supply 0] eq $layer && [overlaps [corners $box] [lindex $supply 1]]} {
                    puts "  [$bterm getName] touches a supply shape on $layer"
                    incr shorted
                }
            }
        }
    }
}
judge [expr {$shorted == 0}] "no signal pin touches a supply shape ($shorted)"

set repeats 0
set previous ""
foreach entry [lsort -integer -index 0 $north_pins] {
    set layer $pin_layer([lindex $entry 1])
    if {$layer eq $previous} {
        incr repeats
    }
    set previous $layer
}
judge [expr {$repeats == 0}] "north pins alternate M5 and M3 ($repeats repeats)"

proc group_span {pattern axis} {
    global position
    set values {}
    foreach name [array names position $pattern] {
        lappend values [lindex $position($name) $axis]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set in_order 1
set previous_end -1
foreach port {st0 ld0 ld1 ld2 ld3 st1} {
    lassign [group_span iss_${port}_* 0] low high
    set issue_span($port) [list $low $high]
    if {$low <= $previous_end} {
        set in_order 0
    }
    set previous_end $high
}
judge $in_order "issue links run iss_st0, iss_ld0 to iss_ld3, iss_st1 from west to east"

set in_order 1
set previous_low [$die yMax]
for {set bus 0} {$bus < 12} {incr bus} {
    lassign [group_span rbus${bus}_* 1] low high
    if {$high >= $previous_low} {
        set in_order 0
    }
    set previous_low $low
}
judge $in_order "result buses run from rbus0 at the north end to rbus11"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == 8}] "8 $macro_master instances ([llength $macros])"

set grid [$tech getManufacturingGrid]
set legal 1
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "  [$macro getName] leaves the die"
        set legal 0
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "  [$macro getName] is off the manufacturing grid"
        set legal 0
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "  [$macro getName] is [$macro getPlacementStatus]"
        set legal 0
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps [corners $box] [corners [$other getBBox]]]} {
            puts "  [$macro getName] overlaps [$other getName]"
            set legal 0
        }
    }
}
judge $legal "macros lie inside the die, on grid, fixed and apart"

# Side of the macro that carries its signal pins
proc pin_side {macro} {
    set box [$macro getBBox]
    set low [$box xMax]
    set high [$box xMin]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set low [expr {min($low, [$pin xMin])}]
        set high [expr {max($high, [$pin xMax])}]
    }
    if {$high <= [$box xMin] + [$box getDX] / 4} { return west }
    if {$low >= [$box xMax] - [$box getDX] / 4} { return east }
    return mixed
}

set by_x {}
foreach macro $macros {
    lappend by_x [list [[$macro getBBox] xMin] $macro]
}
set by_x [lsort -integer -index 0 $by_x]
set keep_out_min [expr {round(1.0 * $dbu)}]
for {set lane 0} {$lane < 4 && [llength $by_x] == 8} {incr lane} {
    set west [lindex $by_x [expr {2 * $lane}] 1]
    set east [lindex $by_x [expr {2 * $lane + 1}] 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    set centre [expr {([$east_box xMin] + [$west_box xMax]) / 2}]
    lassign $issue_span(ld$lane) low high
    foreach macro [list $west $east] {
        set gap [expr {[[$macro getBBox] yMin] - [$core yMin]}]
        judge [expr {$gap == 0 || $gap >= round(14 * $dbu)}] \
            "lane $lane [$macro getName] sits on the south core edge or 14 um above it"
    }
    judge [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"
                 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
        "lane $lane pair is mirrored with both pin edges facing its channel"
    judge [expr {$channel >= 9.0 && $channel <= 11.0}] \
        "lane $lane channel is [format %.2f $channel] um wide"
    judge [expr {$centre >= $low && $centre <= $high}] \
        "lane $lane channel lies under the iss_ld$lane pins"
}

# Keep-outs: no row and no cell within 1 um of a macro
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set zone [list [expr {[$box xMin] - $keep_out_min + 1}] [expr {[$box yMin] - $keep_out_min + 1}] \
        [expr {[$box xMax] + $keep_out_min - 1}] [expr {[$box yMax] + $keep_out_min - 1}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlaps [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $zone]} {
            incr intruders
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[overlaps [corners [$inst getBBox]] $zone]} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "macro keep-outs are clear of rows and cells ($intruders inside)"

# M7 reservation: every third M7 track over the die obstructed
set m7 [$tech findLayer M7]
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing 0
set extra 0
set index 0
foreach x $tracks {
    set blocked [dict exists $covered $x]
    if {$index % 3 == 0 && !$blocked} {
        incr missing
    }
    if {$index % 3 != 0 && $blocked} {
        incr extra
    }
    incr index
}
judge [expr {$missing == 0 && $extra == 0 && [llength $tracks] > 0}] \
    "every third of [llength $tracks] M7 tracks is obstructed ($missing missing, $extra extra)"

# Routing layers of the flow
judge [expr {$max_routing_layer eq "M7"}] "flow routes signals up to $max_routing_layer"

# Scan chains, once stitched
proc clock_port {net} {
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
        if {$driver eq ""} {
            return none
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                if {[[$iterm getMTerm] getName] eq "CLK"} break
            }
        }
        if {$input eq ""} {
            return none
        }
        set net $input
    }
}

# Scan pins and scan_out ports reached from a net, through buffers, delay
# cells and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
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

source scripts/spare_flops.tcl

set flops {}
set tied 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[unused_spare_flop $inst]} {
        incr spare_flops
        continue
    }
    lappend flops $inst
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || [$scan_net getName] eq "scan_tie_low"} {
        incr tied
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
judge [expr {$plain == 0}] "every flop is a scan flop ($plain plain, [llength $flops] scan, $spare_flops unused spares)"

if {$tied == [llength $flops]} {
    puts "NOTE scan chains are not stitched yet in this database"
} else {
    set seen {}
    set lengths {}
    set broken 0
    set wrong_clock 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm scan_in\[$chain\]]
        set count 0
        set loads [scan_loads [$bterm getNet]]
        while {1} {
            if {[llength $loads] != 1} {
                puts "  chain $chain breaks after $count flops ($loads)"
                incr broken
                break
            }
            set next [lindex $loads 0]
            if {$next eq "scan_out\[$chain\]"} break
            if {[string match scan_out* $next] || [dict exists $seen $next]} {
                puts "  chain $chain runs into $next"
                incr broken
                break
            }
            dict set seen $next 1
            incr count
            set clock [clock_port [[$next findITerm CLK] getNet]]
            if {$clock ne [expr {$chain < 15 ? "clk" : "axi_clk"}]} {
                incr wrong_clock
            }
            set loads [scan_loads [[$next findITerm QN] getNet]]
        }
        lappend lengths $count
    }
    judge [expr {$broken == 0}] "16 chains run from scan_in\[i\] to scan_out\[i\]"
    judge [expr {[dict size $seen] == [llength $flops]}] \
        "every scan flop is on a chain ([dict size $seen] of [llength $flops])"
    judge [expr {$wrong_clock == 0}] "chains 0 to 14 are on clk and chain 15 on axi_clk ($wrong_clock off)"
    set core_lengths [lrange $lengths 0 14]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    judge [expr {$longest > 0 && $longest - $shortest <= 0.05 * $longest}] \
        "clk chains are balanced within 5% ($shortest to $longest flops; axi_clk chain [lindex $lengths 15])"
}

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
