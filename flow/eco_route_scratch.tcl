# Ventnor-AGU routed ECO, scratch session that routes the nets named by eco_route_nets
#
# In route mode the session routes the open nets with every other wire held.
# In check mode (ECO_ROUTE_MODE=check) it routes nothing: every wire near the
# open nets stays a plain wire, and the router's design rule check runs over
# them, so that rules which the router does not apply against held wires
# are checked as well.

source flow/setup.tcl
source flow/eco_route.tcl
set dir $::env(ECO_ROUTE_DIR)
set round $::env(ECO_ROUTE_ROUND)
set mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "route"}]
if {$mode ni {route check}} {
    error "round $round: unknown mode $mode"
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $dir/[expr {$mode eq "check" ? "check.def" : "eco.def"}]
set_thread_count $::env(ECO_ROUTE_THREADS)
apply_routing_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set new_cells {}
source $dir/nets.tcl
set open [dict create]
foreach net_name [concat $route_nets $free_nets] {
    dict set open $net_name 1
}

# Window
# With the crop on, the router sees only the gcells within window_margin of
# a guide of an open net, and a band of band_margin gcells around them. The
# window margin is one router tile (7 gcells), so the first pass may place a
# wire anywhere in a tile that holds a guide. The band is wider than any
# spacing rule. Shapes that reach into the band are kept whole, since a cut
# would make line ends that the real block does not have. Die, rows, tracks
# and gcells stay as read, so the routed coordinates copy back unchanged.
proc window_mark {name x1 y1 x2 y2 margin} {
    upvar 1 $name tiles
    global gcell
    for {set ix [expr {$x1 / $gcell - $margin}]} {$ix <= ($x2 - 1) / $gcell + $margin} {incr ix} {
        for {set iy [expr {$y1 / $gcell - $margin}]} {$iy <= ($y2 - 1) / $gcell + $margin} {incr iy} {
            set tiles($ix,$iy) 1
        }
    }
}

proc window_touches {name x1 y1 x2 y2} {
    upvar 1 $name tiles
    global gcell
    for {set ix [expr {$x1 / $gcell}]} {$ix <= max($x1, $x2 - 1) / $gcell} {incr ix} {
        for {set iy [expr {$y1 / $gcell}]} {$iy <= max($y1, $y2 - 1) / $gcell} {incr iy} {
            if {[info exists tiles($ix,$iy)]} {
                return 1
            }
        }
    }
    return 0
}

proc window_holds {name x1 y1 x2 y2} {
    upvar 1 $name tiles
    global gcell
    for {set ix [expr {$x1 / $gcell}]} {$ix <= max($x1, $x2 - 1) / $gcell} {incr ix} {
        for {set iy [expr {$y1 / $gcell}]} {$iy <= max($y1, $y2 - 1) / $gcell} {incr iy} {
            if {![info exists tiles($ix,$iy)]} {
                return 0
            }
        }
    }
    return 1
}

set start [clock seconds]
set window_margin 7
set band_margin 3
if {$crop} {
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {[lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != $gcell} {
        error "round $round: the window needs square gcells from the origin"
    }
    set boxes [dict create]
    foreach line $guides {
        lassign $line net_name layer via_layer x1 y1 x2 y2
        dict set boxes [list $x1 $y1 $x2 $y2] 1
    }
    foreach box [dict keys $boxes] {
        window_mark route_tiles {*}$box $window_margin
        window_mark keep_tiles {*}$box [expr {$window_margin + $band_margin}]
    }

    # Cells outside the band that no open net reaches
    set removed 0
    set cells [llength [$block getInsts]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[window_touches keep_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set reached 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $open [$net getName]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }

    # Power grid outside the band
    set grid_shapes 0
    set grid_removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                incr grid_shapes
                if {![window_touches keep_tiles [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                    odb::dbSBox_destroy $sbox
                    incr grid_removed
                }
            }
        }
    }
    puts "round $round: window of [array size route_tiles] gcells, band to [array size keep_tiles],\
        $removed of $cells cells and $grid_removed of $grid_shapes grid shapes removed"
}

# Check mode
# Wires that reach the band stay whole and plain, the rest are removed. The
# check covers the open nets' wires in tiles (below). A marker counts if it
# names an open net and a held one. The route rounds' router sees the open
# wires as plain wires and reports the rules on each of them and between
# them; what it does not apply are some rules between an open wire and a
# held one, and the router names both nets of such a marker. Markers on
# held wires alone are not judged either: the crop takes away the cells of
# held wires that leave the band, which gives thousands of minimum-area
# markers on pins that are gone. Every cell that an open net reaches is
# kept. Markers on open wires alone are the router's to report: on the
# revision's route on P22 this check gave single-net spacing and end-of-line
# markers that the router did not report, one of them on net5005 at
# (87.8, 44.5) um on M5, and the same marker stands in P21 F's database,
# whose sign-off routing check found only the four markers between a routed
# and a held net. A marker between a held net and one of the new or
# resized cells that eco_route_nets names counts as well, since the router
# takes both as fixed.
if {$mode eq "check"} {
    set new_cell_names [dict create]
    foreach inst_name $new_cells {
        dict set new_cell_names [string map {\\ {}} $inst_name] 1
    }
    set dbu [$block getDefUnits]
    set check_margin [expr {1 * $dbu}]
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set kept 0
    set removed_wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $open [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set reaches 0
        $path_itr begin $wire
        while {!$reaches && [$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {!$crop || [window_touches keep_tiles [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set reaches 1
                    break
                }
            }
        }
        if {$reaches} {
            incr kept
        } else {
            odb::dbWire_destroy $wire
            incr removed_wires
        }
    }
    set open_shapes {}
    foreach net_name [dict keys $open] {
        lappend open_shapes {*}[lmap shape [eco_wire_boxes [$block findNet $net_name]] {lrange $shape 1 end}]
    }
    if {[llength $open_shapes] == 0} {
        error "round $round: no wire of an open net to check"
    }
    # Tiles
    # One check over the whole box held 30 GB on P22's hold stage, so the
    # box is checked in tiles of tile_size, each grown by check_margin. A
    # tile is checked if an open shape grown by near_margin reaches its core,
    # and a marker counts in the tile whose core it touches. The check cuts
    # shapes at the grown tile's edge, which gives false markers there,
    # check_margin away from the core.
    set tile_size [expr {20 * $dbu}]
    set near_margin [expr {$dbu / 2}]
    set box [lrange [lindex $open_shapes 0] 0 3]
    foreach shape $open_shapes {
        lassign $box x1 y1 x2 y2
        lassign $shape sx1 sy1 sx2 sy2
        set box [list [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}] [expr {max($x2, $sx2)}] [expr {max($y2, $sy2)}]]
    }
    lassign $box box_x1 box_y1 box_x2 box_y2
    set cores {}
    for {set tx $box_x1} {$tx <= $box_x2} {incr tx $tile_size} {
        for {set ty $box_y1} {$ty <= $box_y2} {incr ty $tile_size} {
            foreach shape $open_shapes {
                lassign $shape sx1 sy1 sx2 sy2
                if {$sx1 - $near_margin <= $tx + $tile_size && $sx2 + $near_margin >= $tx
                    && $sy1 - $near_margin <= $ty + $tile_size && $sy2 + $near_margin >= $ty} {
                    lappend cores [list $tx $ty [expr {$tx + $tile_size}] [expr {$ty + $tile_size}]]
                    break
                }
            }
        }
    }
    puts "round $round: check of [dict size $open] open nets ([llength $open_shapes] shapes), $kept wires kept whole,\
        $removed_wires removed, [llength $cores] tiles of 20 um in box $box, [expr {[clock seconds] - $start}] s"

    set start [clock seconds]
    set all 0
    set near [dict create]
    set report [open $dir/check_$round.rpt w]
    foreach core $cores {
        lassign $core cx1 cy1 cx2 cy2
        drt::check_drc -box [list [expr {$cx1 - $check_margin}] [expr {$cy1 - $check_margin}] \
            [expr {$cx2 + $check_margin}] [expr {$cy2 + $check_margin}]] -output_file $dir/check_tile.rpt
        set file [open $dir/check_tile.rpt]
        set text [read $file]
        close $file
        puts $report "tile $core"
        puts -nonewline $report $text
        set count 0
        foreach {match type srcs mx1 my1 mx2 my2 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
            incr count
            set mx1 [expr {round($mx1 * $dbu)}]
            set my1 [expr {round($my1 * $dbu)}]
            set mx2 [expr {round($mx2 * $dbu)}]
            set my2 [expr {round($my2 * $dbu)}]
            if {$mx1 > $cx2 || $mx2 < $cx1 || $my1 > $cy2 || $my2 < $cy1} continue
            set nets [lmap src [regexp -all -inline {net:\S+} $srcs] {string range $src 4 end}]
            set open_count 0
            foreach net_name $nets {
                if {[dict exists $open $net_name] || [dict exists $open [string map {\\ {}} $net_name]]} {
                    incr open_count
                }
            }
            if {$open_count > 0 && $open_count < [llength $nets]} {
                dict set near [list [string trim $type] $layer $mx1 $my1 $mx2 $my2 $nets] 1
            } elseif {$open_count < [llength $nets]} {
                # A held net against a new or resized cell
                foreach src [regexp -all -inline {inst:\S+} $srcs] {
                    set inst_name [string range $src 5 end]
                    if {[dict exists $new_cell_names [string map {\\ {}} $inst_name]]} {
                        dict set near [list [string trim $type] $layer $mx1 $my1 $mx2 $my2 $nets] 1
                    }
                }
            }
        }
        if {[regexp -all {violation type:} $text] != $count} {
            error "round $round: [regexp -all {violation type:} $text] markers in tile $core, $count read"
        }
        incr all $count
    }
    close $report
    puts "round $round: check [expr {[clock seconds] - $start}] s"
    set near [dict keys $near]
    set file [open $dir/check_$round.txt w]
    foreach marker $near {
        puts $file [list $marker]
    }
    close $file
    puts "round $round: $all markers in the tiles, [llength $near] of them between an open and a held net inside a tile's core"
    exit
}

# Held wires
# Every other net becomes special, with its wire as special wiring, so the
# router treats it as fixed metal and works only where the open nets run.
# With the crop on, only shapes that reach the band are held.
set held 0
set shapes 0
set dropped 0
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire ""
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                incr shapes
                if {$crop && ![window_touches keep_tiles [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    incr dropped
                    continue
                }
                if {$swire eq ""} {
                    set swire [odb::dbSWire_create $net ROUTED]
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y STRIPE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
                }
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "round $round: $held wires held ([expr {$shapes - $dropped}] of $shapes shapes),\
    [llength $route_nets] nets to route, [llength $free_nets] freed, [expr {[clock seconds] - $start}] s"

# Guides, which the DEF does not carry
foreach line $guides {
    lassign $line net_name layer via_layer x1 y1 x2 y2 congested jumper on_term
    set net [$block findNet $net_name]
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
}

# Nets to route start without wires. Freed nets keep theirs, which the
# router may take up.
foreach net_name $route_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set start [clock seconds]
detailed_route -output_drc $dir/drc_$round.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
puts "round $round: detailed route [expr {[clock seconds] - $start}] s"

# Open wires inside the window
# A wire that left the window may run beside obstacles that the crop took
# away, so the round is void and is routed again without the crop.
if {$crop} {
    set outside {}
    foreach net_name [dict keys $open] {
        foreach shape [eco_wire_boxes [$block findNet $net_name]] {
            set box [lrange $shape 1 end]
            if {![window_holds route_tiles {*}$box]} {
                lappend outside "$net_name ($box)"
            }
        }
    }
    if {[llength $outside] > 0} {
        error "round $round: [llength $outside] shapes outside the routing window: [lrange $outside 0 9]"
    }
    puts "round $round: every open wire inside the routing window"
}

# Routed wires, to check the copy into the database
set file [open $dir/wires.txt w]
foreach net_name [dict keys $open] {
    puts $file [list $net_name [eco_wire_summary [$block findNet $net_name]]]
}
close $file

# Held nets go back to plain unrouted nets to keep the DEF small.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}
write_def $dir/routed.def
