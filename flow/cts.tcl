# Ventnor-AGU clock trees, macro clock hookup and post-tree repair

source flow/setup.tcl
load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock wire estimate
# The tree is routed on M4 to M7, mostly M5, where the resistance is far
# below the platform's clock default.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own with a different
# latency, so their pins are taken off here and hung on the register tree
# afterwards.
set macro_clock_pins {rclk wclk}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
        foreach pin $macro_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}

# Trees for clk and axi_clk
set clock_buffers {}
foreach size {2 4 8 12} {
    lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
# Leaves span at most 25 um. A leaf of 12 registers over 31 um reached 72 ps
# of clock slew at TT, against the 60 ps that sign-off allows (run P14).
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_max_diameter 25 \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of a rising clock edge at some pins, at SS, in ps
# The worst_slack call only brings the arrivals up to date.
proc mean_arrival {pins} {
    worst_slack -max
    set sum 0.0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        set sum [expr {$sum + [dict get [lindex [dict values $times] 0] ss]}]
    }
    return [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
}

# Lengthen a clock branch by buffers in front of its loads, one at a time,
# until the mean arrival at 'sinks' is within half a stage of 'target'
proc pad_branch {name loads sinks cell location target} {
    set stage 20.0
    set count 0
    set arrival [mean_arrival $sinks]
    while {$target - $arrival > $stage / 2} {
        if {[incr count] > 40} {
            error "$name: no balance after 40 buffers"
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${name}_delay -net_name ${name}_delay
        set previous $arrival
        set arrival [mean_arrival $sinks]
        set stage [expr {max(5.0, $arrival - $previous)}]
    }
    puts [format "%s: %d buffers, arrival %.1f ps for %.1f" $name $count $arrival $target]
}

set core_mean [mean_clock_arrival clk ss]

# AXI root delay
# The AXI tree holds a few dozen registers, so its root is delayed by a chain
# beside the port until its mean arrival is the core tree's.
set axi_root [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_location [list [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}] \
    [expr {[[$axi_pin getBBox] yCenter] / double($dbu)}]]
pad_branch axi_clk_root $axi_root [all_registers -clock_pins -clock axi_clk] \
    BUFx2_ASAP7_75t_L $axi_location $core_mean

# Ungated part of the core tree
set tree_outputs {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend tree_outputs [sta::find_pin [$inst getName]/Y]
                lappend pending $output
            }
        }
    }
}

# Macro clock pins on the register tree
# Each macro takes its clock from the nearest ungated tree net that arrives
# early enough, through buffers beside its clock pins that bring both pins to
# the mean arrival of the core registers. A gated net would stop the macro.
# The first buffer always goes in, since 50 fF of clock pins hung straight
# on a tree net would delay the registers on it.
set tree_arrivals {}
foreach output $tree_outputs {
    dict set tree_arrivals $output [mean_arrival $output]
}
set macro_buffer BUFx6f_ASAP7_75t_L
foreach macro $macros {
    set label [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_clock
    set box [[$macro findITerm rclk] getBBox]
    set best ""
    dict for {output arrival} $tree_arrivals {
        if {$arrival > $core_mean - 30.0} continue
        lassign [[sta::sta_to_db_inst [$output instance]] getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    set source [sta::sta_to_db_net [$best net]]
    set side [expr {[$box xCenter] < [[$macro getBBox] xMin] + [[$macro getBBox] getDX] / 2 ? -2.0 : 2.0}]
    set x [expr {[$box xCenter] / double($dbu) + $side}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $label]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $label]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    foreach pin $macro_clock_pins {
        [$macro findITerm $pin] connect $branch
    }
    puts "$label: from [get_full_name $best]"
}
estimate_parasitics -placement

foreach macro $macros {
    set label [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_clock
    set pins {}
    foreach pin $macro_clock_pins {
        lappend pins [sta::find_pin [$macro getName]/$pin]
    }
    lassign [[$block findInst $label] getLocation] x y
    pad_branch $label $pins $pins $macro_buffer \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $core_mean
}

# Early register groups
# The tree builder counts a clock gate as one sink, so registers that share a
# tree net with clock gates arrive early: on the P4 placement up to 145 ps
# before the mean, and the operand registers behind the issue ports lost up
# to 80 ps of their input budget (run P6). Registers on one net that arrive
# more than 25 ps early as a group get a delay chain in front of their clock
# pins, beside the net's driver, up to the core mean. Clock gates and macros
# keep their arrival.
set early_limit 25.0
worst_slack -max
set early_groups {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict size $times]} continue
    set arrival [sta::time_sta_ui [dict get [lindex [dict values $times] 0] ss]]
    dict lappend early_groups [get_full_name [$pin net]] [list $pin $arrival]
}
set padded 0
dict for {net entries} $early_groups {
    set pins {}
    set sum 0.0
    foreach entry $entries {
        lappend pins [lindex $entry 0]
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    if {$sum / [llength $pins] > $core_mean - $early_limit} continue
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    set label [regsub -all {[^A-Za-z0-9]+} $net _]_early
    pad_branch $label $pins $pins BUFx2_ASAP7_75t_L \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $core_mean
    incr padded
}
puts "early register groups padded: $padded"
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan chains by clock leaf
# Stitched by location before the tree, four scan links in five crossed
# leaves, and each such link needs hold delay for the skew between them (run
# P14, 2,396 hold cells on scan links). Stitched again leaf by leaf, the chains
# keep their lengths and need few.
source flow/scan_reorder.tcl
reorder_scan_chains
estimate_parasitics -placement

# Setup, then hold with margin, at both corners
detailed_placement
estimate_parasitics -placement
# Setup is repaired with 30 ps in hand, since the routed parasitics cost
# the worst paths about 150 ps against the placement estimate.
repair_timing -setup -setup_margin 30 -skip_last_gasp

# The platform bars the HB delay cells with the other xp sizes. Hold repair
# may use them, since one replaces two or three buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Checks and reports
check_stage
report_stage 4_cts
write_db $build_dir/4_cts.odb
