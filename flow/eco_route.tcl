# Ventnor-AGU routed ECO, placement and routing of the cells and nets that an edit changed

# Start of an ECO round, before any edit
# Masters, places and pins are recorded so that the round can tell new,
# resized and reconnected parts from the rest, and prove that nothing else
# moved.
proc eco_start {} {
    global eco_masters eco_places eco_pins
    set block [ord::get_db_block]

    remove_fillers
    set eco_masters [dict create]
    set eco_places [dict create]
    foreach inst [$block getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
        dict set eco_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set eco_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set eco_pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        }
    }

    global_route -start_incremental
}

# New and resized cells since eco_start
proc eco_changed_cells {} {
    global eco_masters
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $eco_masters $inst_name]
            || [dict get $eco_masters $inst_name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalisation of new and resized cells
# Every other placed cell is locked, so the legaliser moves only the changed
# ones. Cells that were locked or fixed already keep their status.
proc eco_place {} {
    global eco_places
    set block [ord::get_db_block]
    set changed [eco_changed_cells]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $changed} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Old cells
    # A resized cell counts as moved too, if the legaliser had to shift it.
    set moved 0
    dict for {inst_name place} $eco_places {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            puts "ECO: $inst_name moved from $place"
            incr moved
        }
    }
    puts "ECO: [llength $changed] cells placed, $moved existing cells moved"
    return $moved
}

# Nets that the edit changed
# A net is taken up again if it reaches a new or resized cell, or if its pins
# changed, since its old wire would still reach the pins that it lost. Nets
# whose wire the edit removed are taken too.
proc eco_changed_nets {} {
    global eco_pins
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set net_name [$net getName]
        set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        if {![dict exists $eco_pins $net_name] || [dict get $eco_pins $net_name] ne $pins} {
            dict set touched $net_name 1
        } elseif {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            dict set touched $net_name 1
        }
    }
    foreach inst [eco_changed_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [dict keys $touched]
}

# Guides of a net, one line each, by layer name
proc eco_guide_lines {net} {
    set lines {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend lines [list [$net getName] [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $lines
}

# Wires of the named nets, read from the NETS section of a DEF
# Each net's old wire is replaced. The router writes every segment as a path
# of its own, so no junctions have to be carried over.
proc eco_read_wires {def_file names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }

    set file [open $def_file]
    set in_nets 0
    set current ""
    set text ""
    set count 0
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS \d+} $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set current [expr {[dict exists $wanted $net_name] ? $net_name : ""}]
            set text ""
        }
        if {$current eq ""} continue
        append text " " $line
        if {[string index [string trimright $line] end] eq ";"} {
            eco_encode_wire [$block findNet $current] $text $block $tech
            dict unset wanted $current
            incr count
            set current ""
        }
    }
    close $file
    if {[dict size $wanted] > 0} {
        error "ECO: no wire in $def_file for [join [dict keys $wanted] {, }]"
    }
    return $count
}

proc eco_encode_wire {net text block tech} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set tokens [regexp -all -inline {\S+} $text]
    set encoder [odb::new_dbWireEncoder]
    set wire ""
    set wire_type ""
    set x 0
    set y 0
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        switch -- $token {
            + {
                set keyword [lindex $tokens [incr i]]
                if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
                    if {$wire eq ""} {
                        set wire [odb::dbWire_create $net]
                        $encoder begin $wire
                    }
                    set wire_type $keyword
                    $encoder newPath [$tech findLayer [lindex $tokens [incr i]]] $wire_type
                } else {
                    set wire_type ""
                }
            }
            NEW {
                $encoder newPath [$tech findLayer [lindex $tokens [incr i]]] $wire_type
            }
            ( {
                set values {}
                while {[set value [lindex $tokens [incr i]]] ne ")"} {
                    lappend values $value
                }
                if {$wire_type eq ""} continue
                lassign $values point_x point_y extension
                if {$point_x ne "*"} {
                    set x $point_x
                }
                if {$point_y ne "*"} {
                    set y $point_y
                }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
            }
            RECT {
                set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
                incr i 6
                $encoder addRect {*}$values
            }
            ; {
            }
            default {
                if {$wire_type eq ""} continue
                if {$token in {MASK VIRTUAL TAPERRULE STYLE}} {
                    error "ECO: [$net getName] has $token in its routing, which is not carried over"
                }
                if {$token eq "TAPER"} continue
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $token]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "ECO: via $token of [$net getName] is not in the database"
                }
            }
        }
    }
    if {$wire ne ""} {
        $encoder end
    }
}

# Shapes of a net's wire, each as a via flag and its box
proc eco_wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend boxes [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Held nets whose wire crosses one of the given cells
# A net counts if a shape of its wire comes within the layer's minimum
# spacing of a pin or obstruction shape of the cell on the same layer. Nets
# in the dict skip and nets of the cells' own pins are left out.
proc eco_crossing_nets {cells skip} {
    set block [ord::get_db_block]
    set cell_shapes {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set skip [[$iterm getNet] getName] 1
            }
        }
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "eco_crossing_nets: [$inst getName] has orientation $orient"
        }
        set boxes [lmap obs [$master getObstructions] {list [$obs getTechLayer] $obs}]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    lappend boxes [list [$geometry getTechLayer] $geometry]
                }
            }
        }
        foreach item $boxes {
            lassign $item layer box
            if {$layer eq "NULL"} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            set space [$layer getSpacing]
            lappend cell_shapes [list [$layer getName] [expr {$x + $x1 - $space}] [expr {$y + $y1 - $space}] \
                [expr {$x + $x2 + $space}] [expr {$y + $y2 + $space}]]
        }
    }
    # Cell shapes in bins of one micron, and their common box
    set bin [$block getDefUnits]
    set bins [dict create]
    lassign [lrange [lindex $cell_shapes 0] 1 end] all_x1 all_y1 all_x2 all_y2
    foreach cell_shape $cell_shapes {
        lassign $cell_shape layer bx1 by1 bx2 by2
        set all_x1 [expr {min($all_x1, $bx1)}]
        set all_y1 [expr {min($all_y1, $by1)}]
        set all_x2 [expr {max($all_x2, $bx2)}]
        set all_y2 [expr {max($all_y2, $by2)}]
        for {set ix [expr {$bx1 / $bin}]} {$ix <= $bx2 / $bin} {incr ix} {
            for {set iy [expr {$by1 / $bin}]} {$iy <= $by2 / $bin} {incr iy} {
                dict lappend bins $ix,$iy $cell_shape
            }
        }
    }
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set crosses 0
        $path_itr begin $wire
        while {!$crosses && [$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                if {$x1 >= $all_x2 || $x2 <= $all_x1 || $y1 >= $all_y2 || $y2 <= $all_y1} continue
                set near {}
                for {set ix [expr {max($x1, $all_x1) / $bin}]} {$ix <= min($x2, $all_x2) / $bin} {incr ix} {
                    for {set iy [expr {max($y1, $all_y1) / $bin}]} {$iy <= min($y2, $all_y2) / $bin} {incr iy} {
                        if {[dict exists $bins $ix,$iy]} {
                            lappend near {*}[dict get $bins $ix,$iy]
                        }
                    }
                }
                set shape_layers {}
                foreach cell_shape $near {
                    lassign $cell_shape layer bx1 by1 bx2 by2
                    if {$x1 >= $bx2 || $x2 <= $bx1 || $y1 >= $by2 || $y2 <= $by1} continue
                    if {$shape_layers eq ""} {
                        if {[$shape isVia]} {
                            set via [$shape getTechVia]
                            if {$via eq "NULL"} {
                                set via [$shape getVia]
                            }
                            set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                        } else {
                            set shape_layers [list [[$shape getTechLayer] getName]]
                        }
                    }
                    if {$layer in $shape_layers} {
                        set crosses 1
                        break
                    }
                }
                if {$crosses} break
            }
        }
        if {$crosses} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Shapes of a net's wire: the summed sides of its segments, its via count and
# its box, or "" without a wire. Two wires with the same summary are taken
# to be the same.
proc eco_wire_summary {net} {
    if {[$net getWire] eq "NULL"} {
        return ""
    }
    set sides 0
    set vias 0
    set box ""
    foreach shape [eco_wire_boxes $net] {
        lassign $shape via x1 y1 x2 y2
        if {$via} {
            incr vias
        } else {
            incr sides [expr {$x2 - $x1 + $y2 - $y1}]
        }
        if {$box eq ""} {
            set box [list $x1 $y1 $x2 $y2]
        } else {
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
        }
    }
    return [list $sides $vias {*}$box]
}

# Detailed route of the given nets on a routed database
# eco_start must have run before the edit, so that the incremental global
# route gives the nets new guides. Their wires are removed, and the detailed
# route runs in a scratch session read from a DEF, in which every other net
# keeps its wire as special wiring that the router cannot move. Reading the
# DEF rather than the database is deliberate, since a router holding wires
# so in a session read from the database crashed as it wrote its result.
# A held wire cannot move, so a marker against one would stay. The nets of
# held wires that a marker names are therefore left free, with their wires,
# in the next round, and the router may move them. Every round but the last
# stops after four passes, since later passes cannot clear a marker against
# held wires and took four minutes each on P16. Six rounds leave room for
# the neighbours of freed nets to be freed in turn, since with three the
# last round of P20 D's setup ECO stuck at 54 markers. A last round that
# leaves markers against held wires frees their nets and runs again, at most
# twice: P24's revision ended its sixth round with one M2 short between a
# routed and a held net, which a round with that net free can clear. The
# routed wires are then
# copied back from the scratch session's DEF. With crop set, the scratch
# session keeps only the cells and wires near the guides of the open nets,
# and a round whose wires leave that window is routed again in full.
#
# cells names new or resized cells whose insides the router must keep clear
# of held wires. The scratch router takes held wires and cells alike as
# fixed and reports no marker between them, and the revision's route on P22
# left four held M2 wires across its new SDFHx1 flops, which have M2 inside.
# Held nets with a wire over one of these cells on a layer that it uses are
# therefore freed from the first round, and the check counts markers between
# one of them and a held net. The base's stages name no cells: their
# database (P22) was routed and signed off without this, with no short.
#
# A stage may name held nets that must keep their wires in the dict
# ::eco_route_keep (the revision names the base's clock nets, which the
# revision check compares with the base). Markers never free them, so a
# marker against one stays until the last round fails, and a kept net over a
# new cell or with a pin without access stops the stage.
proc eco_route_kept {net_name} {
    return [expr {[info exists ::eco_route_keep] && [dict exists $::eco_route_keep $net_name]}]
}

proc eco_route_nets {name nets {rounds 6} {crop 1} {cells {}}} {
    global build_dir
    set block [ord::get_db_block]
    set route [dict create]
    foreach net_name $nets {
        dict set route $net_name 1
    }

    # Old wires
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO: no net $net_name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Incremental global route
    # On an overflow the incremental router would take up every net through
    # the full gcells and delete its wire, so congestion is allowed here.
    # The router also takes up the nets of a cell that repair_timing resized
    # and then put back, which no list can name. Those few nets are routed
    # with the rest, and more than 100 of them stop the stage.
    set start [clock seconds]
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/reports/${name}_congestion.rpt
    puts "$name: incremental global route [expr {[clock seconds] - $start}] s"
    set taken {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {![dict exists $route [$net getName]]} {
            dict set route [$net getName] 1
            lappend taken [$net getName]
        }
        if {[llength [$net getGuides]] == 0} {
            error "$name: net [$net getName] has no guides"
        }
    }
    if {[llength $taken] > 100} {
        error "$name: [llength $taken] nets lost their wires outside the ECO"
    }
    if {[llength $taken] > 0} {
        puts "$name: [llength $taken] nets outside the list lost their wires and are routed too: $taken"
    }

    # Scratch session, then the check of the copied wires
    # The router in the scratch session does not apply every rule against a
    # held wire: P21 B's hold stage left a wire in the end-of-line keep-out of
    # a held one, which only a check of the whole database found. After the
    # copy, a check session therefore runs the router's design rule check
    # with every wire near the routed nets as a plain wire, and counts the
    # markers between a routed net and a held one. The held nets named in them
    # are freed, every routed net keeps its new wire as a free net, and the
    # rounds run again. Three checks with markers stop the stage.
    set dir $build_dir/eco_route/$name
    file delete -force $dir
    file mkdir $dir
    set free [dict create]
    if {[llength $cells] > 0} {
        set crossing [eco_crossing_nets $cells $route]
        foreach net_name $crossing {
            if {[eco_route_kept $net_name]} {
                error "$name: held net $net_name, which must keep its wire, crosses a new or resized cell"
            }
            dict set free $net_name 1
        }
        puts "$name: [llength $crossing] held nets with a wire over the [llength $cells] new or resized cells freed: $crossing"
    }
    set result [eco_route_rounds $name $dir route free $rounds $crop]
    set checked [concat [dict keys $route] [dict keys $free]]
    set cell_names [lmap inst $cells {$inst getName}]
    for {set check 1} {1} {incr check} {
        set markers [eco_route_check $name $dir $checked $check $cell_names]
        if {[llength $markers] == 0} break
        if {$check == 3} {
            error "$name: [llength $markers] design rule markers between routed and held nets after $check checks"
        }
        set held [dict create]
        foreach marker $markers {
            foreach net_name [lindex $marker end] {
                set net [$block findNet $net_name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
                if {[eco_route_kept $net_name]} continue
                if {![dict exists $route $net_name]} {
                    dict set free $net_name 1
                    dict set held $net_name 1
                }
            }
        }
        puts "$name: check $check, [llength $markers] markers between routed and held nets, [dict size $held] nets in them freed"
        set again [dict create]
        foreach net_name [concat [dict keys $route] [dict keys $free]] {
            dict set again $net_name 1
        }
        set none [dict create]
        lassign [eco_route_rounds $name $dir none again $rounds $crop] - - moved_again
        # Nets with pins without access were routed again in full
        foreach net_name [dict keys $none] {
            dict set route $net_name 1
            dict unset free $net_name
            dict unset again $net_name
        }
        set checked [concat [dict keys $none] [dict keys $again]]
        foreach net_name $checked {
            if {![dict exists $route $net_name]} {
                dict set free $net_name 1
            }
        }
        lset result 2 [expr {[lindex $result 2] + $moved_again}]
    }
    return [list [dict size $route] [dict size $free] {*}[lrange $result 2 end]]
}

# Rounds of the scratch-session router
# route_var names the dict of nets to route from scratch, and free_var the
# dict of nets that keep their wires but may move; nets freed by markers are
# added to the second, and nets with pins without access to the first.
# The routed and freed wires are then copied into the database. Returns the
# nets routed, the nets freed, the freed wires that changed, the last round
# and its markers.
proc eco_route_rounds {name dir route_var free_var rounds crop} {
    global build_dir
    upvar 1 $route_var route $free_var free
    set block [ord::get_db_block]
    set start [clock seconds]
    write_def $dir/eco.def
    puts "$name: scratch DEF [expr {[clock seconds] - $start}] s"

    set markers -1
    set repeats 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set file [open $dir/nets.tcl w]
        puts $file [list set route_nets [dict keys $route]]
        puts $file [list set free_nets [dict keys $free]]
        puts $file [list set crop $crop]
        puts $file "set guides {"
        foreach net_name [concat [dict keys $route] [dict keys $free]] {
            foreach line [eco_guide_lines [$block findNet $net_name]] {
                puts $file "    [list $line]"
            }
        }
        puts $file "}"
        close $file

        set start [clock seconds]
        set status [catch {
            exec env ECO_ROUTE_DIR=$dir ECO_ROUTE_ROUND=$round ECO_ROUTE_THREADS=$::thread_count \
                ECO_ROUTE_PASSES=[expr {$round < $rounds ? 3 : 64}] \
                openroad -no_init -exit flow/eco_route_scratch.tcl > $dir/round_$round.log 2>@1
        } result]
        set log [read [set file [open $dir/round_$round.log]]]
        close $file
        puts "$name: round $round, scratch session [expr {[clock seconds] - $start}] s"
        foreach line [regexp -all -inline -line {^\s*\d+\s+\|.*$|^round \d+: .*$|^.*(?:DRT-0195|DRT-0267|DRT-0199|DRT-1231).*$} $log] {
            puts "  $line"
        }
        if {$status && [regexp {shapes outside the routing window} $log]} {
            puts "$name: round $round left the window and is routed again without the crop"
            set crop 0
            incr round -1
            continue
        }

        # Pins without access
        # The router stops on a pin without access point (DRT-1231), and
        # names either the pin's net or the pin. The nets of such pins are
        # taken up in full in the next round. P24's revision stopped so in
        # a check round on a scan enable pin that a held wire had closed.
        set stuck 0
        set stuck_nets [lmap {match net_name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $log] {set net_name}]
        foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$name: round $round, pin $inst_name/$pin_name without access is not in the database"
            }
            lappend stuck_nets [[$iterm getNet] getName]
        }
        foreach net_name $stuck_nets {
            if {[eco_route_kept $net_name]} {
                error "$name: round $round, pin without access on $net_name, which must keep its wire"
            }
            if {![dict exists $route $net_name]} {
                dict set route $net_name 1
                dict unset free $net_name
                incr stuck
            }
        }
        if {$status} {
            if {$stuck > 0} {
                puts "$name: round $round, $stuck nets with pins without access taken up"
                continue
            }
            error "$name: scratch session failed, see $dir/round_$round.log"
        }

        set drc [open $dir/drc_$round.rpt]
        set drc_text [read $drc]
        close $drc
        set markers [regexp -all -line {^violation type:} $drc_text]
        set freed 0
        foreach {match net_name} [regexp -all -inline {net:(\S+)} $drc_text] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && ([$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2)} continue
            if {[eco_route_kept $net_name]} continue
            if {![dict exists $route $net_name] && ![dict exists $free $net_name]} {
                dict set free $net_name 1
                incr freed
            }
        }
        puts "$name: round $round, $markers DRC markers, $freed held nets in them"
        if {$markers == 0} break
        if {$round == $rounds} {
            if {$freed == 0 || $repeats == 2} break
            incr repeats
            incr rounds
            puts "$name: last round left markers on held nets; they are freed and the last round runs again"
            continue
        }
        if {$freed == 0} {
            set round [expr {$rounds - 1}]
        }
    }
    if {$markers != 0} {
        error "$name: $markers DRC markers after detailed routing"
    }
    file copy -force $dir/drc_$round.rpt $build_dir/reports/${name}_drc.rpt

    # Routed wires into the database
    set routed [concat [dict keys $route] [dict keys $free]]
    set old_wires [dict create]
    foreach net_name [dict keys $free] {
        dict set old_wires $net_name [eco_wire_summary [$block findNet $net_name]]
    }
    set count [eco_read_wires $dir/routed.def $routed]
    set summaries [read [set file [open $dir/wires.txt]]]
    close $file
    foreach {net_name summary} $summaries {
        set copied [eco_wire_summary [$block findNet $net_name]]
        if {$copied ne $summary} {
            error "$name: $net_name copied as {$copied}, the router left {$summary}"
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "$name: net [$net getName] has no wire after detailed routing"
        }
    }
    set moved 0
    dict for {net_name summary} $old_wires {
        if {[eco_wire_summary [$block findNet $net_name]] ne $summary} {
            incr moved
        }
    }
    puts "$name: $count wires copied, [dict size $free] free beside the ECO, $moved of them changed"
    return [list [dict size $route] [dict size $free] $moved $round $markers]
}

# Design rule check of routed wires against the whole database
# The check session keeps every wire near the named nets as a plain wire and
# runs the router's check over them (eco_route_scratch.tcl, check mode).
# Returns the markers that name one of the nets and another net, or one of
# the named cells and a net other than the named ones, each as type, layer,
# box in database units and the nets that it names.
proc eco_route_check {name dir nets check {cells {}}} {
    global build_dir
    set block [ord::get_db_block]
    set file [open $dir/nets.tcl w]
    puts $file [list set route_nets {}]
    puts $file [list set free_nets $nets]
    puts $file [list set new_cells $cells]
    puts $file [list set crop 1]
    puts $file "set guides {"
    foreach net_name $nets {
        foreach line [eco_guide_lines [$block findNet $net_name]] {
            puts $file "    [list $line]"
        }
    }
    puts $file "}"
    close $file
    set start [clock seconds]
    write_def $dir/check.def
    set status [catch {
        exec env ECO_ROUTE_DIR=$dir ECO_ROUTE_ROUND=$check ECO_ROUTE_MODE=check \
            ECO_ROUTE_THREADS=$::thread_count ECO_ROUTE_PASSES=0 \
            openroad -no_init -exit flow/eco_route_scratch.tcl > $dir/check_$check.log 2>@1
    } result]
    set log [read [set file [open $dir/check_$check.log]]]
    close $file
    foreach line [regexp -all -inline -line {^round \d+: .*$} $log] {
        puts "  $line"
    }
    if {$status || ![file exists $dir/check_$check.txt]} {
        error "$name: check session $check failed, see $dir/check_$check.log"
    }
    set markers [read [set file [open $dir/check_$check.txt]]]
    close $file
    foreach marker $markers {
        puts "  $name: check $check marker $marker"
    }
    puts "$name: check $check of [llength $nets] nets, [llength $markers] markers between them and held nets, [expr {[clock seconds] - $start}] s"
    file copy -force $dir/check_$check.rpt $build_dir/reports/${name}_check_$check.rpt
    return $markers
}

# Worst slack and total negative slack at both corners
proc eco_slack_rows {label} {
    set rows {}
    foreach {check delay} {setup max hold min} {
        foreach corner {ss ff} {
            lappend rows [format "%-8s %-6s %-3s %9.2f %10.2f" $label $check [string toupper $corner] \
                [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
        }
    }
    return $rows
}

# Hold cells, after eco_start
# repair_timing can leave a few endpoints (RSZ-0064). A delay cell in front
# of each such pin mends them. insert_buffer needs both names, or it
# crashes. Returns the number of cells that insert_buffer added.
proc eco_repair_hold {margin cell} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $margin -setup_margin 10
    set extra 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set ends [find_timing_paths -path_delay min -scenes ff -slack_max $margin \
            -group_path_count 100 -endpoint_path_count 1]
        if {[llength $ends] == 0} break
        foreach path_end $ends {
            set pin [$path_end pin]
            if {[get_property $pin slack_max] < 20.0} continue
            incr extra
            insert_buffer -load_pins [list $pin] -buffer_cell $cell \
                -buffer_name eco_hold_$extra -net_name eco_hold_net_$extra
        }
    }
    return $extra
}

# Antenna check, database and extracted parasitics of a routed ECO stage
# The SPEF is written after the database, since extraction drops the
# router's patches. It is then read back at both corners. The ASAP7
# technology LEF has no antenna rules, but the check must run. Returns the
# extraction time in seconds.
proc eco_save_stage {stage} {
    global build_dir platform_dir
    tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] || $antenna_nets > 0} {
        error "$stage: check_antennas is not clean"
    }
    uplevel #0 source flow/net_names.tcl
    check_routed_stage
    write_db $build_dir/$stage.odb

    set start [clock seconds]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    read_spef -corner ss $build_dir/$stage.spef
    read_spef -corner ff $build_dir/$stage.spef
    read_constraints
    return [expr {[clock seconds] - $start}]
}

# Stage checks of a routed database that may hold spares
# Spare flops keep their clock pins tied low until a change uses them, so
# their clock pins are the only unclocked ones allowed. Otherwise this is
# check_stage.
proc check_routed_stage {} {
    set block [ord::get_db_block]
    tee -variable setup_log {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
        -unconstrained_endpoints -loops -generated_clocks}
    if {[regexp {\S} $setup_log]} {
        error "check_setup is not clean"
    }
    tee -variable clock_log {check_setup -verbose -no_clock}
    set unclocked 0
    foreach line [split $clock_log "\n"] {
        if {![regexp {^\s+(\S+)/CLK$} $line -> inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
            error "check_setup: $inst_name is unclocked"
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
        if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
            error "check_setup: spare flop $inst_name has no tied clock pin"
        }
        incr unclocked
    }
    if {![regexp {There (?:are|is) (\d+) unclocked} $clock_log -> count]} {
        set count 0
    }
    if {$count != $unclocked || ([regexp {\S} $clock_log] && $count == 0)} {
        error "check_setup: $count unclocked pins, $unclocked of them on spare flops"
    }

    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_supplies
            }
        }
    }
    if {$open_supplies > 0} {
        error "$open_supplies supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Limits of a hold ECO
# Setup may lose at most 1 ps to the hold cells, and hold must be met.
proc eco_check_hold {stage setup_before} {
    set setup_after [sta::worst_slack -scene ss -max]
    if {$setup_after < $setup_before - 1.0} {
        error "$stage: setup went from $setup_before to $setup_after ps"
    }
    foreach corner {ss ff} {
        if {[sta::worst_slack -scene $corner -min] < 0.0} {
            error "$stage: hold still fails at [string toupper $corner]"
        }
    }
}

# Clock pins behind the delay chains, after eco_start
# The tree stage drives each early register group from the last BUFx2 of its
# delay chain, wherever the registers lie. In P20 C one such buffer drove two
# registers 45 um either side of it, whose clock pins saw 91 ps of slew at TT
# against the 60 ps limit. A register more than 20 um from that buffer gets
# a buffer of its own beside its clock pin. Returns the number of buffers.
proc eco_clock_pin_buffers {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set count 0
    foreach net [get_nets -quiet *_early_delay*] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $dbu} continue
            incr count
            insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_clock_$count -net_name eco_clock_net_$count
        }
    }
    return $count
}

# Slew repair, then sizing and pin swaps for setup, after eco_start
# repair_design sizes drivers or adds repeaters where the extracted wires
# exceed the slew or capacitance limit less 5%. Only moves that keep the
# netlist's structure are allowed for setup. Returns the estimated worst
# setup slack at SS.
proc eco_repair_setup {margin} {
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin $margin -sequence "sizeup,swap"
    return [sta::worst_slack -scene ss -max]
}

# Existing cells that the legaliser moved
# Only new and resized cells may move. Returns the number of resized cells
# that moved.
proc eco_moved_cells {stage changed} {
    global eco_places
    set block [ord::get_db_block]
    set moved 0
    dict for {inst_name place} $eco_places {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "$stage: $inst_name was removed"
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] eq $place} continue
        if {$inst ni $changed} {
            error "$stage: $inst_name moved but was not resized"
        }
        incr moved
    }
    return $moved
}
