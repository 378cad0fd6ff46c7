# Ventnor-AGU spare cells, placed into the routed base

source flow/setup.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
set stage 5_4_spares

# Threads
# The scratch router uses the same count. Its result depends on the count.
set thread_count 8
set start_db $build_dir/5_3_eco_hold.odb
if {[info exists ::env(SPARES_START)]} {
    set start_db $::env(SPARES_START)
}
load_stage $start_db
if {![info exists ::env(SPARES_PLACE_ONLY)]} {
    read_spef -corner ss $build_dir/5_3_eco_hold.spef
    read_spef -corner ff $build_dir/5_3_eco_hold.spef
    read_constraints
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports
set report $build_dir/reports/$stage.rpt
set before [eco_slack_rows before]
set setup_before [sta::worst_slack -scene ss -max]
set times {}

# Clusters
# Each cluster is placed around its anchor registers and the gates in their
# fan-in. In the patterns, * is the only wildcard. Clusters on the stage-R
# arbitration and the stage-B set paths take SLVT, the flavour that their
# repair uses.
set clusters {
    arbiter {logic SL {arbiter.first_lane* arbiter.head_way* replay_queue.head_pointer*
                       replay_queue.bubble_*}}
    replay  {logic L {replay_queue.count* replay_queue.tail_pointer* replay_queue.in_flight*
                      replay_queue.verify_count*}}
    verify  {logic L {verify_buffer.place_valid* verify_buffer.report_* verify_buffer.fifo_count*
                      verify_buffer.fifo_read* verify_buffer.fifo_write*}}
    control {logic L {regs.*}}
    fill    {logic L {fill.*}}
    lane0   {logic SL {load[0].port.r_valid* load[0].port.r_replay* load[0].port.r_suppressed*
                       load[0].port.r_carry_mispredict*}}
    lane1   {logic SL {load[1].port.r_valid* load[1].port.r_replay* load[1].port.r_suppressed*
                       load[1].port.r_carry_mispredict*}}
    lane2   {logic SL {load[2].port.r_valid* load[2].port.r_replay* load[2].port.r_suppressed*
                       load[2].port.r_carry_mispredict*}}
    lane3   {logic SL {load[3].port.r_valid* load[3].port.r_replay* load[3].port.r_suppressed*
                       load[3].port.r_carry_mispredict*}}
    set0    {compare SL {load[0].port.a_set*}}
    set1    {compare SL {load[1].port.a_set*}}
    set2    {compare SL {load[2].port.a_set*}}
    set3    {compare SL {load[3].port.a_set*}}
    utag0   {compare L {load[0].port.r_hit*}}
    utag1   {compare L {load[1].port.r_hit*}}
    utag2   {compare L {load[2].port.r_hit*}}
    utag3   {compare L {load[3].port.r_hit*}}
}
set mixes {
    logic   {INVx1 3 INVx2 2 NAND2x1 3 NAND2x2 1 NOR2x1 3 NOR2x2 1 AND2x2 3 OR2x2 2 AOI21x1 2
             OAI21x1 2 AOI22x1 2 XOR2x2 2 XNOR2x2 1 BUFx2 1 BUFx4f 1 SDFHx1 3}
    compare {INVx1 3 NAND2x1 3 NOR2x1 3 AND2x2 8 OR2x2 2 AOI21x1 2 OAI21x1 2 XOR2x2 8 XNOR2x2 6
             BUFx2 2 SDFHx1 1}
}
set cluster_radius 15.0
set tie_fanout 16
set cone_levels 8

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "$stage: the start database already has [$inst getName]"
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE"
                  && ![string match ICG* [$master getName]]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchor logic of a cluster
# The registers that match, then the combinational gates in their fan-in,
# up to registers, macros, ports and tie cells, at most cone_levels deep.
proc anchor_cells {patterns} {
    global block cone_levels
    set cells [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                dict set cells [$inst getName] $inst
                set iterm [$inst findITerm D]
                if {$iterm ne "NULL"} {
                    lappend front $iterm
                }
                break
            }
        }
    }
    for {set level 0} {$level < $cone_levels && [llength $front] > 0} {incr level} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]
                        || [string match TIE* [$master getName]]} continue
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $cells]
}

# Centre of a cluster, the median place of its anchor logic
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Spares and their tie cells
# Seeds lie on a grid of eight columns around the centre, and the legaliser
# takes each to the nearest free site. A tie cell serves the spares that
# follow it in seed order, up to tie_fanout input pins.
eco_start
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {round(1.5 * $dbu)}]
set spare_count 0
set tie_count 0
set centres [dict create]
set members [dict create]
set ties {}
set tie_of [dict create]
dict for {cluster definition} $clusters {
    lassign $definition mix flavour patterns
    set anchors [anchor_cells $patterns]
    set registers 0
    foreach inst $anchors {
        if {[is_register $inst]} {
            incr registers
        }
    }
    if {$registers == 0} {
        error "$stage: cluster $cluster has no anchor register"
    }
    set xs {}
    set ys {}
    foreach inst $anchors {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set centre_x [median $xs]
    set centre_y [median $ys]
    dict set centres $cluster [list $centre_x $centre_y [llength $anchors] $registers]
    puts [format "%s: cluster %-8s %5d anchor cells (%d registers), centre %.2f %.2f um" $stage \
        $cluster [llength $anchors] $registers [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

    set seeds {}
    set index 0
    dict for {cell count} [dict get $mixes $mix] {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend seeds [list $cell $index]
            incr index
        }
    }
    set total [llength $seeds]
    set tie ""
    set tie_pins 0
    set number 0
    foreach seed $seeds {
        lassign $seed cell index
        set column [expr {$index % 8}]
        set row [expr {$index / 8}]
        set x [expr {$centre_x + ($column - 4) * $column_pitch}]
        set y [expr {$centre_y + ($row - $total / 16) * 2 * $row_height}]

        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "$stage: no master ${cell}_ASAP7_75t_$flavour"
        }
        set name spare_${cluster}_[incr number]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr spare_count
        dict lappend members $cluster $inst

        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend inputs $iterm
            }
        }
        if {$tie eq "" || $tie_pins + [llength $inputs] > $tie_fanout} {
            set tie_name spare_${cluster}_tie_[incr tie_count]
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] $tie_name]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${tie_name}_net]
            [$tie findITerm L] connect $tie_net
            set tie_pins 0
            lappend ties [list $tie $cluster]
        }
        foreach iterm $inputs {
            $iterm connect $tie_net
            incr tie_pins
        }
        dict set tie_of $name $tie_name
    }
}
global_connect

# Spare gates and tie cells are kept from repair. Flops stay free for the
# tree builder.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

set start [clock seconds]
set moved [eco_place]
lappend times place [expr {[clock seconds] - $start}]
if {$moved > 0} {
    error "$stage: $moved existing cells moved"
}

# Spares are fixed, so that no later legaliser or repair moves them
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Cluster reach
set far 0
dict for {cluster insts} $members {
    lassign [dict get $centres $cluster] centre_x centre_y
    set worst 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
        set worst [expr {max($worst, $distance)}]
    }
    dict lappend centres $cluster $worst
    puts [format "%s: cluster %-8s farthest spare %.1f um from the centre" $stage $cluster $worst]
    if {$worst > $cluster_radius} {
        incr far
    }
}
if {$far > 0} {
    error "$stage: $far clusters spread beyond $cluster_radius um"
}

# Ungated clock leaves
# Most flops sit behind a clock gate, and a spare flop that is used must not
# take a gated clock unless the gate's enable covers its function. For each
# clock root, the leaf nets that reach a flop through buffers and inverters
# alone are kept with their sinks' places.
proc clock_root {net} {
    global root_of
    set path {}
    set root ""
    for {set step 0} {$step < 100} {incr step} {
        if {[dict exists $root_of [$net getName]]} {
            set root [dict get $root_of [$net getName]]
            break
        }
        lappend path [$net getName]
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            set root [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}]
            break
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} break
        set net $input
    }
    foreach name $path {
        dict set root_of $name $root
    }
    return $root
}
set root_of [dict create]
set ungated_sinks [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set root [clock_root $clock_net]
    if {$root ne ""} {
        dict lappend ungated_sinks $root [list [$clock_net getName] {*}[inst_centre $inst]]
    }
}

# Nearest ungated leaf of each clock root, as root:net:distance in um
proc nearest_leaves {inst} {
    global ungated_sinks dbu
    lassign [inst_centre $inst] x y
    set leaves {}
    foreach root [lsort [dict keys $ungated_sinks]] {
        set best ""
        set best_distance 0
        foreach sink [dict get $ungated_sinks $root] {
            lassign $sink net_name sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
        lappend leaves [format "%s:%s:%.1f" $root $best [expr {double($best_distance) / $dbu}]]
    }
    return [join $leaves ,]
}

# Spare list
# One line a cell: name, cell, place and orientation, cluster, the tie cell
# that drives its inputs, and for a flop the nearest ungated leaf of each
# clock.
proc spare_line {inst cluster tie} {
    global dbu
    lassign [$inst getLocation] x y
    set leaves [expr {[is_register $inst] ? [nearest_leaves $inst] : "-"}]
    return [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster $tie $leaves]
}
set file [open $build_dir/spares.tsv w]
puts $file "# Written by flow/spares.tcl: spare cells of the base, name, cell, x and y in um, orientation, cluster, tie cell, nearest ungated clock leaves"
foreach tie_entry $ties {
    lassign $tie_entry tie cluster
    puts $file [spare_line $tie $cluster -]
}
dict for {cluster insts} $members {
    foreach inst $insts {
        puts $file [spare_line $inst $cluster [dict get $tie_of [$inst getName]]]
    }
}
close $file
if {[info exists ::env(SPARES_PLACE_ONLY)]} {
    write_db $build_dir/${stage}_placed.odb
    exit
}

# Routing of the tie nets
set new_cells [eco_changed_cells]
set nets [eco_changed_nets]
set start [clock seconds]
lassign [eco_route_nets $stage $nets 6 1 $new_cells] routed freed moved_wires rounds markers
lappend times route [expr {[clock seconds] - $start}]
lappend times extraction [eco_save_stage $stage]

# The tie nets and the freed wires must leave every electrical limit met
tee -variable limit_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {\S} $limit_log]} {
    error "$stage: slew, capacitance or fanout limits broken after the spares"
}

# Report
set file [open $report w]
puts $file "$spare_count spare cells and $tie_count tie cells in [dict size $clusters] clusters, 0 existing cells moved"
puts $file [format "%-8s %8s %9s %10s %10s %9s" cluster anchors registers "x (um)" "y (um)" "reach (um)"]
dict for {cluster values} $centres {
    lassign $values x y anchors registers worst
    puts $file [format "%-8s %8d %9d %10.2f %10.2f %9.1f" $cluster $anchors $registers \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $worst]
}
puts $file "[llength $nets] nets changed, $routed routed, $freed held nets freed ($moved_wires of them changed), $rounds router rounds, $markers router markers"
puts $file "run time (s): $times"
puts $file [format "%-8s %-6s %-3s %9s %10s" stage check "" WNS TNS]
puts $file [join [concat $before [eco_slack_rows after]] "\n"]
close $file
foreach command {
    {report_checks -path_delay max -scenes ss -group_path_count 3 -format end -digits 1}
    {report_checks -path_delay min -scenes ff -group_path_count 3 -format end -digits 2}
} {
    tee -append -file $report $command
}

eco_check_hold $stage $setup_before
