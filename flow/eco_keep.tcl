# Ventnor-AGU functional ECO revision: clock-path wires of the base kept in its
# routed stages
# Sourced after flow/eco_route.tcl and flow/clock_paths.tcl by the nets stage
# and the repair stage of the revision.

# Clock-path nets keep their wires in a revision's routed stages
# The clock tree is frozen, and the revision check compares the wire of every
# clock-path net with the base. The router may therefore free none of them
# (::eco_route_keep, flow/eco_route.tcl), except the nets in changed, which
# the stage routes again (the leaf that gains the new flops, for one).
proc keep_clock_paths {stage changed} {
    set ::eco_route_keep [dict create]
    foreach net_name [dict keys [clock_path_nets [ord::get_db_block] {clk axi_clk}]] {
        if {![dict exists $changed $net_name]} {
            dict set ::eco_route_keep $net_name 1
        }
    }
    puts "$stage: [dict size $::eco_route_keep] clock-path nets of the base keep their wires"
}

# Cells off kept wires
# A new or resized cell whose pins or obstructions lie under a kept wire on
# the same layer would short it, or make the router free it. Such a cell is
# moved to the nearest free place, within 10 um and five rows, that no kept
# wire crosses. P24's revision put two new flops under the wires of gated
# clock nets of the verify buffer, which the router then moved. Returns the
# cells moved.
proc crosses_kept {inst others} {
    return [llength [eco_crossing_nets [list $inst] $others]]
}

proc move_off_kept_wires {stage cells} {
    set block [ord::get_db_block]
    set others [dict create]
    foreach net [$block getNets] {
        if {![dict exists $::eco_route_keep [$net getName]]} {
            dict set others [$net getName] 1
        }
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set dbu [$block getDefUnits]
    set reach [expr {10 * $dbu}]
    set moved {}
    foreach inst $cells {
        if {![crosses_kept $inst $others]} continue
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x0 y0
        # Neighbours and rows near the cell
        set boxes {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set box [$other getBBox]
            if {[$box xMax] < $x0 - $reach - $width || [$box xMin] > $x0 + $reach + 2 * $width
                || [$box yMax] < $y0 - 6 * $row_height || [$box yMin] > $y0 + 7 * $row_height} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set candidates {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [$box yMin]
            if {abs($y - $y0) > 5 * $row_height} continue
            set origin [$box xMin]
            set first [expr {max($origin, $x0 - $reach)}]
            set first [expr {$origin + (($first - $origin + $site_width - 1) / $site_width) * $site_width}]
            for {set x $first} {$x + $width <= min([$box xMax], $x0 + $reach + $width)} {incr x $site_width} {
                lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [$row getOrient]]
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y orient
            set free 1
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x < $bx2 && $bx1 < $x + $width && $y < $by2 && $by1 < $y + $height} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            if {![crosses_kept $inst $others]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "$stage: no free place without clock wires near [$inst getName]"
        }
        puts "$stage: [$inst getName] moved off clock wires by [format %.3f [expr {double($distance) / $dbu}]] um"
        lappend moved $inst
    }
    puts "$stage: [llength $moved] cells moved off clock wires"
    check_placement -verbose
    return $moved
}

# Markers against kept wires
# The scratch router does not apply every rule against a held wire, which is
# why the check session exists (flow/eco_route.tcl), and a held net named in a
# check marker is freed so that the scratch router sees all of its rules. A
# kept net is never freed, so on P24's revision three corner-spacing markers on
# M4 between a routed net and a clock net stayed through the rounds after
# checks 1 and 2. Routed again from its guides alone, a routed net took the
# same path and two of the three markers came back. For such a marker the
# routed net therefore loses its wire, and the next round routes it with an
# obstruction on the marker's layer over the marker, one pitch wider on each
# side, which it must route around. The obstructions are removed before the
# next check, so that no check and no saved database sees them. A marker
# between two kept nets is left, and the stage stops on it.
set ::eco_keep_obstructions {}
rename eco_route_check eco_route_check_wires
proc eco_route_check {name dir nets check {cells {}}} {
    foreach obstruction $::eco_keep_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::eco_keep_obstructions {}
    set markers [eco_route_check_wires $name $dir $nets $check $cells]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set cleared [dict create]
    foreach marker $markers {
        lassign $marker type layer_name x1 y1 x2 y2
        set marker_nets [lindex $marker end]
        set against_kept 0
        foreach net_name $marker_nets {
            if {[eco_route_kept $net_name]} {
                set against_kept 1
            }
        }
        if {!$against_kept} continue
        set routed 0
        foreach net_name $marker_nets {
            if {[eco_route_kept $net_name]} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] == 0} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set cleared $net_name 1
            set routed 1
        }
        set layer [$tech findLayer $layer_name]
        if {$routed && $layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            set pitch [$layer getPitch]
            lappend ::eco_keep_obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
        }
    }
    if {[dict size $cleared] > 0} {
        puts "$name: check $check, [dict size $cleared] nets in markers against kept wires routed again around\
 [llength $::eco_keep_obstructions] obstructions: [dict keys $cleared]"
    }
    return $markers
}
