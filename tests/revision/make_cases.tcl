# Revised copies of the base database for the revision check's self-test

set_thread_count 2
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set cases $::env(CASE_DIR)

# Cells to move, the same ones on every run
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        lappend cells [list [$inst getName] $inst]
    }
}
set cells [lsort -index 0 $cells]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc shift {from to} {
    global cells site_width
    foreach entry [lrange $cells $from [expr {$to - 1}]] {
        set inst [lindex $entry 1]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
    }
}

# Exactly at the limit, then one over it
shift 0 300
write_db $cases/moved_300.odb
shift 300 301
write_db $cases/moved_301.odb
foreach entry [lrange $cells 0 300] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $site_width}] $y
}

# Forty flops of chain 0 moved into chain 8, which leaves every flop on a
# chain but the two lengths about 14% apart
proc next_scan_pin {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    error "no scan pin after [$net getName]"
}

proc chain_pins {chain count} {
    global block
    set pins {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[llength $pins] < $count} {
        set pin [next_scan_pin $net]
        lappend pins $pin
        set net [[[$pin getInst] findITerm QN] getNet]
    }
    return $pins
}

set donor [chain_pins 0 51]
set segment_start [lindex $donor 10]
set segment_end [lindex $donor 50]
set receiver [lindex [chain_pins 8 20] 19]
set nets [list [$segment_start getNet] [$segment_end getNet] [$receiver getNet]]
foreach pin [list $segment_start $segment_end $receiver] {
    $pin disconnect
}
$segment_end connect [lindex $nets 0]
$segment_start connect [lindex $nets 2]
$receiver connect [lindex $nets 1]
write_db $cases/unbalanced.odb
foreach pin [list $segment_start $segment_end $receiver] net $nets {
    $pin disconnect
    $pin connect $net
}

# One macro moved by one site
# The database refuses a new origin for a FIRM instance, so the macro is
# PLACED while it moves and gets its own status back afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macro [lindex [lsort -index 0 $macros] 0 1]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $site_width}] $y
$macro setPlacementStatus $status
write_db $cases/macro_moved.odb
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus $status

# The westmost M5 strap of VDD cut to half its length
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend straps [list [$box xMin] [$box yMin] $box]
        }
    }
}
set strap [lindex [lsort -integer -index 1 [lsort -integer -index 0 $straps]] 0 2]
set swire [$strap getSWire]
set layer [$strap getTechLayer]
set corners [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
set type [$strap getWireShapeType]
odb::dbSBox_destroy $strap
lassign $corners x_min y_min x_max y_max
set strap [odb::dbSBox_create $swire $layer $x_min $y_min $x_max [expr {($y_min + $y_max) / 2}] $type]
write_db $cases/strap_cut.odb
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer {*}$corners $type

# The first routed clock net on a straight M4 wire between two of its cells
# The old wire is detached and attached again afterwards, so the later copies
# keep the base routing.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getITermCount] >= 2} {
        lappend clock_nets [list [$net getName] $net]
    }
}
if {[llength $clock_nets] == 0} {
    error "no routed clock net in the base"
}
set clock_net [lindex [lsort -index 0 $clock_nets] 0 1]
lassign [[[lindex [$clock_net getITerms] 0] getInst] getLocation] x_start y_start
lassign [[[lindex [$clock_net getITerms] 1] getInst] getLocation] x_end
set wire [$clock_net getWire]
$wire detach
set replacement [odb::dbWire_create $clock_net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $replacement
$encoder newPath [[$db getTech] findLayer M4] ROUTED
$encoder addPoint $x_start $y_start
$encoder addPoint $x_end $y_start
$encoder end
odb::delete_dbWireEncoder $encoder
write_db $cases/clock_wire.odb
odb::dbWire_destroy $replacement
$wire attach $clock_net

# A new scan flop in front of an existing one, on that flop's clock net and
# scan enable
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lsort -index 0 $flops]

proc add_flop {name neighbour clock} {
    global block db
    set flop [odb::dbInst_create $block [$neighbour getMaster] $name]
    lassign [$neighbour getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$flop findITerm D] connect [[$neighbour findITerm D] getNet]
    set scan_in [$neighbour findITerm SI]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $scan_net
    set link [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm QN] connect $link
    $scan_in connect $link
    return $flop
}

set first [lindex $flops 0 1]
add_flop selftest_leaf_flop $first [[$first findITerm CLK] getNet]
write_db $cases/leaf_flop.odb

# A second new flop whose clock comes from a new buffer on an existing leaf
set second [lindex $flops 1 1]
set leaf [[$second findITerm CLK] getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] selftest_clock_buffer]
lassign [$second getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set clock [odb::dbNet_create $block selftest_clock]
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $clock
add_flop selftest_new_clock_flop $second $clock
write_db $cases/new_clock_flop.odb
