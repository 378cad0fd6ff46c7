# Ventnor-AGU floorplan

source flow/setup.tcl
source flow/scan.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
apply_settings
read_constraints

# Scan flops
swap_scan_flops

# Outline
# Twice as wide as tall, fixed at RTL freeze. The frozen netlist with its scan
# flops and macros filled 45% of this core: 373 rows of 0.27 um.
set core_height 100.71
set core_width [expr {2 * $core_height}]
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# North pin groups
# Issue links run west to east in this order, each over a share of the edge
# in proportion to its pins. The macro pairs are centred under the loads.
set issue_order {st0 ld0 ld1 ld2 ld3 st1}
set issue_pins {}
foreach port $issue_order {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match iss_${port}_* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    dict set issue_pins $port $names
}
set total [llength [concat {*}[dict values $issue_pins]]]
set x $core_x0
set issue_span {}
foreach port $issue_order {
    set width [expr {($core_x1 - $core_x0) * [llength [dict get $issue_pins $port]] / double($total)}]
    dict set issue_span $port [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
}

# Micro-tag macros
# Pairs go along the south edge, lane n under iss_ldn. The west macro of a
# pair is mirrored so that both pin edges face the channel that holds the
# lane's compare and hit encode. Sorting by name keeps the RTL's lane order.
# Rows stop 1.08 um short of a macro on every side, which leaves room for pin
# access and hold buffers at the channel edge.
set macro_width 8.36
set channel_width 10.0
set site_width 0.054
set keep_out 1.08
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    error "expected 8 $macro_master instances, found [llength $macros]"
}
set pair_spans {}
set previous_east [expr {$core_x0 - $keep_out}]
foreach lane {0 1 2 3} {
    lassign [dict get $issue_span ld$lane] x0 x1
    set centre [expr {($x0 + $x1) / 2.0}]
    set west_x [expr {round(($centre - $channel_width / 2 - $macro_width) / $site_width) * $site_width}]
    set east_x [expr {round(($centre + $channel_width / 2) / $site_width) * $site_width}]
    place_macro -macro_name [lindex $macros [expr {2 * $lane}]] \
        -location [list $west_x $core_y0] -orientation MY
    place_macro -macro_name [lindex $macros [expr {2 * $lane + 1}]] \
        -location [list $east_x $core_y0] -orientation R0
    if {$west_x - $previous_east < 2 * $keep_out} {
        error "the core is too narrow for the macro pairs under the load ports"
    }
    set previous_east [expr {$east_x + $macro_width}]
    lappend pair_spans [list $west_x $previous_east]
    puts [format "lane %d: %s MY at %.3f, %s R0 at %.3f um" $lane \
        [lindex $macros [expr {2 * $lane}]] $west_x [lindex $macros [expr {2 * $lane + 1}]] $east_x]
}
foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
}

# M7 reservation
# Every third M7 track over the block is obstructed for the core's
# load-result buses that cross it.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set index 0
foreach x [$m7_grid getGridX] {
    if {$index % 3 == 0} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 \
            [expr {$x + $half_width}] [[$block getDieArea] yMax]
    }
    incr index
}

# Taps and macro keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $keep_out -halo_width_y $keep_out

# Power grid
source flow/pdn.tcl

# Pins
# Each pin is put on its own track nearest its share of the span, alternating
# layers, and skipped past supply straps that reach the edge.
set pin_depth 0.4

proc track_positions {layer edge} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {north south}} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

proc supply_intervals {layer edge} {
    global block tech dbu pin_depth
    set die [$block getDieArea]
    set tech_layer [$tech findLayer $layer]
    set reach [expr {round($pin_depth * $dbu) + [$tech_layer getSpacing]}]
    set margin [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set intervals {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                switch $edge {
                    east  { set near [expr {[$box xMax] >= [$die xMax] - $reach}]; set low [$box yMin]; set high [$box yMax] }
                    west  { set near [expr {[$box xMin] <= [$die xMin] + $reach}]; set low [$box yMin]; set high [$box yMax] }
                    north { set near [expr {[$box yMax] >= [$die yMax] - $reach}]; set low [$box xMin]; set high [$box xMax] }
                    south { set near [expr {[$box yMin] <= [$die yMin] + $reach}]; set low [$box xMin]; set high [$box xMax] }
                }
                if {$near} {
                    lappend intervals [list [expr {$low - $margin}] [expr {$high + $margin}]]
                }
            }
        }
    }
    return $intervals
}

proc place_edge_pins {edge names layers spans} {
    global block tech dbu pin_depth
    set die [$block getDieArea]
    set length 0.0
    foreach span $spans {
        set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    }
    set step [expr {$length / [llength $names]}]
    foreach layer $layers {
        set blocked [supply_intervals $layer $edge]
        set free($layer) {}
        foreach position [track_positions $layer $edge] {
            set usable 0
            foreach span $spans {
                lassign $span low high
                if {$position >= round($low * $dbu) && $position <= round($high * $dbu)} {
                    set usable 1
                }
            }
            foreach interval $blocked {
                if {$position > [lindex $interval 0] && $position < [lindex $interval 1]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend free($layer) $position
            }
        }
        set next($layer) 0
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [expr {($index + 0.5) * $step}]
        foreach span $spans {
            lassign $span low high
            if {$offset <= $high - $low} {
                set target [expr {round(($low + $offset) * $dbu)}]
                break
            }
            set offset [expr {$offset - ($high - $low)}]
        }
        set choice $next($layer)
        while {$choice + 1 < [llength $free($layer)]
                && abs([lindex $free($layer) [expr {$choice + 1}]] - $target)
                   <= abs([lindex $free($layer) $choice] - $target)} {
            incr choice
        }
        if {$choice >= [llength $free($layer)]} {
            error "no free $layer track left on the $edge edge for $name"
        }
        set position [expr {[lindex $free($layer) $choice] / double($dbu)}]
        set next($layer) [expr {$choice + 1}]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        switch $edge {
            north { set location [list $position [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

# Bit order
# Operand bits of one significance sit together, since the select, shift and
# add of a bit meet there. Control fields go between bits 31 and 32: at the
# west end of a group, the store operand selects ran 134 um from their pins
# to their logic (run P13).
proc pin_order {names fields} {
    set keyed {}
    foreach name $names {
        regexp {^iss_[a-z]+[0-9]_([a-z_]+)(?:\[([0-9]+)\])?$} $name -> field bit
        if {$bit eq ""} {
            set bit 0
        }
        set rank [lsearch -exact $fields $field]
        if {$field in {base index disp}} {
            set key [format "1 %03d %02d" $bit $rank]
        } else {
            set key [format "1 031 99 %02d %03d" $rank $bit]
        }
        lappend keyed [list $key $name]
    }
    set ordered {}
    foreach pair [lsort -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc bterm_names {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# North: issue links, alternating M5 and M3
set issue_fields {valid ready base_src index_src scale size tag base index disp}
set north {}
foreach port $issue_order {
    lappend north {*}[pin_order [dict get $issue_pins $port] $issue_fields]
}
place_edge_pins north $north {M5 M3} [list [list $core_x0 $core_x1]]

# East: result buses from rbus0 at the north end, on M4 and M6
set east {}
for {set bus 0} {$bus < 12} {incr bus} {
    lappend east rbus${bus}_valid {*}[bterm_names rbus${bus}_data*]
}
place_edge_pins east [lreverse $east] {M4 M6} [list [list $core_y0 $core_y1]]

# South: store queue at the ends, cache lanes between and around the pairs
set south [bterm_names sq_st0_*]
foreach group {0 1 fill 2 3} {
    if {$group eq "fill"} {
        lappend south {*}[bterm_names dc_fill_*]
    } else {
        lappend south {*}[bterm_names dc_ld${group}_*] {*}[bterm_names dc_vfy${group}_*]
    }
}
lappend south {*}[bterm_names sq_st1_*]
set south_spans {}
set x $core_x0
foreach pair $pair_spans {
    lassign $pair x0 x1
    lappend south_spans [list $x [expr {$x0 - $keep_out}]]
    set x [expr {$x1 + $keep_out}]
}
lappend south_spans [list $x $core_x1]
place_edge_pins south $south {M5 M3} $south_spans

# West: AXI4-Lite, clocks and resets, with each chain's scan pins spread
# along the edge so that the chains start and end near their strips
set axi_read [lsearch -all -inline -not -exact [bterm_names axi_r*] axi_rst_n]
set others [concat [bterm_names axi_aw*] [bterm_names axi_w*] [bterm_names axi_b*] \
    clk axi_clk rst_n axi_rst_n scan_en [bterm_names axi_ar*] $axi_read]
set chunk [expr {int(ceil([llength $others] / 16.0))}]
set west {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west scan_in\[$chain\] scan_out\[$chain\]
    lappend west {*}[lrange $others [expr {$chain * $chunk}] [expr {($chain + 1) * $chunk - 1}]]
}
place_edge_pins west [lreverse $west] {M4} [list [list $core_y0 $core_y1]]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced pins have no place"
}

report_stage 2_floorplan 0
write_db $build_dir/2_floorplan.odb
