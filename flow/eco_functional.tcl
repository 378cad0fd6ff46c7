# Ventnor-AGU functional ECOs on the routed base: real carry into the set index, replay starvation mask

source flow/setup.tcl
set thread_count 3
set ::clock_tree_built 1
set eco_dir build/${design}_eco
set stage 5_3_eco_functional
file mkdir $eco_dir/reports $eco_dir/logs
set start_time [clock seconds]

read_libraries
read_db $::env(ECO_BASE)
apply_settings
apply_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Base placement, for the move count
set base_locations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_locations [$inst getName] [$inst getLocation]
    }
}

# Netlist and cell places for the patch search
remove_fillers
write_verilog $eco_dir/base.v
set file [open $eco_dir/base_locations.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $file "[string map {\\ {}} [$inst getName]] $x $y"
}
close $file

exec python3 scripts/eco_patch.py --base $eco_dir/base.v --synth $eco_dir/1_synth.v \
    --reference $eco_dir/base_reference.v --signals flow/eco_signals.tcl --neutral arbiter.starve_mask \
    --carry-operands adder.base adder.disp --carry-width 6 \
    --locations $eco_dir/base_locations.txt --spares $::env(ECO_SPARES) --output $eco_dir/patch.tcl \
    --report $eco_dir/reports/${stage}_patch.rpt >@ stdout
source $eco_dir/patch.tcl

# Names as the patch writes them, without the escapes
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
set touched_nets {}

proc eco_net {name} {
    global block net_by_name touched_nets
    if {![dict exists $net_by_name $name]} {
        if {[string match {1'b*} $name]} {
            error "ECO: constant input $name"
        }
        dict set net_by_name $name [odb::dbNet_create $block $name]
    }
    set net [dict get $net_by_name $name]
    dict set touched_nets $name $net
    return $net
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# New cells
# Registers take the scan flop of their drive and flavour, as the base's do.
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
    lassign $entry name master connections
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    dict set inst_by_name $name $inst
    lappend new_insts $inst
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
}

# Loads that move to new nets
foreach entry $eco_moves {
    lassign $entry name pin net_name
    set iterm [[dict get $inst_by_name $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [string map {\\ {}} [$old getName]] $old
    }
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}

# Swept logic, and nets left with nothing on them
set removed_names {}
foreach name $eco_removed {
    set inst [dict get $inst_by_name $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [string map {\\ {}} [$net getName]] $net
        }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}
set removed_nets 0
dict for {name net} $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# Buffers after new gates with wide fan-out
# A new gate can take over a net that a large buffer of the base drove.
# Repair cannot buffer it while the loads are held, so a strong buffer goes in
# here and the sizing below sees the rest.
set fanout_limit 12
set buffer_count 0
foreach inst $new_insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] <= $fanout_limit} continue
        incr buffer_count
        set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] eco_fanout_cell_$buffer_count]
        set buffered [odb::dbNet_create $block eco_fanout_net_$buffer_count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        dict set touched_nets [$buffered getName] $buffered
        lappend new_insts $buffer
    }
}
puts "ECO: $buffer_count buffers after gates of more than $fanout_limit loads"

# New flops on the clock leaf, scan enable and chain of first_lane
set first_lane [dict get $inst_by_name [lindex [dict keys $inst_by_name {arbiter.first_lane\[1\]$*}] 0]]
set clock_leaf [[$first_lane findITerm CLK] getNet]
set scan_enable [[$first_lane findITerm SE] getNet]
foreach flop $new_flops {
    [$flop findITerm CLK] connect $clock_leaf
    [$flop findITerm SE] connect $scan_enable
}

# The chain runs from first_lane[1] on through buffers to the next SI.
# SDFH inverts from SI to QN, and four more stages keep the chain's parity.
set chain_next ""
set search [list [[$first_lane findITerm QN] getNet]]
while {$chain_next eq "" && [llength $search] > 0} {
    set net [lindex $search 0]
    set search [lrange $search 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set chain_next $iterm
            break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend search [[$inst findITerm Y] getNet]
        }
    }
}
if {$chain_next eq ""} {
    error "ECO: no scan successor of [$first_lane getName]"
}
if {[llength $new_flops] % 2 != 0} {
    error "ECO: an odd number of new flops would invert the rest of the chain"
}
set scan_in [$chain_next getNet]
$chain_next disconnect
foreach flop $new_flops {
    [$flop findITerm SI] connect $scan_in
    dict set touched_nets [string map {\\ {}} [$scan_in getName]] $scan_in
    set scan_in [[$flop findITerm QN] getNet]
}
$chain_next connect $scan_in
dict set touched_nets [string map {\\ {}} [$scan_in getName]] $scan_in
set chain_report "[$first_lane getName] ... [[$chain_next getInst] getName]"

# Placement
# A new cell starts at the mean of the placed cells on its nets, leaving out
# the clock, scan enable and reset trees, and the detailed placer then moves
# only the new cells while every other cell is locked.
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_leaf || $net eq $scan_enable} continue
            set others [$net getITerms]
            if {[llength $others] > 24} continue
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed [$neighbour getName]]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO: no place for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
}

# Sizing of the new logic only
# The new cells take over loads that sized gates of the base drove, so they
# are sized up on the worst paths while every cell of the base is held.
read_constraints
estimate_parasitics -placement
set new_cells [get_cells -quiet rev_*]
set new_cells [concat $new_cells [get_cells -quiet {arbiter.loss_count* arbiter.starve_mask*}]]
# The spares of the base are dont_touch already and stay so
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
unset_dont_touch $new_cells
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap" -skip_last_gasp -max_passes 200

# Legal places for the new cells, with every cell of the base locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "NONE"} {
        error "ECO: [$inst getName] has no place"
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $base_locations [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [string map {\\ {}} [$net getName]] $net
        }
    }
}
check_placement -verbose

# Moved cells of the base
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_locations $name] && [dict get $base_locations $name] ne [$inst getLocation]} {
        incr moved
    }
}

# Database, netlist and the nets that the routing step must wire
write_db $eco_dir/$stage.odb
write_verilog $eco_dir/$stage.v
set file [open $eco_dir/${stage}_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $file $name
}
close $file

set file [open $eco_dir/reports/$stage.rpt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_locations [$inst getName]]} {
        incr added
    }
}
puts $file "cells added: $added, of them flops: [llength $new_flops], by repair: [expr {$added - [llength $new_insts]}]"
puts $file "cells removed: [llength $removed_names], nets removed: $removed_nets"
puts $file "base cells moved: $moved"
puts $file "nets to route: [dict size $touched_nets]"
puts $file "new flops on clock leaf [$clock_leaf getName], scan enable [$scan_enable getName]"
puts $file "scan chain: $chain_report"
puts $file "run time: [expr {[clock seconds] - $start_time}] s"
close $file
puts [exec cat $eco_dir/reports/$stage.rpt]
