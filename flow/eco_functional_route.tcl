# Ventnor-AGU functional ECO revision, detailed route of the nets that the edits changed

source flow/setup.tcl
source flow/eco_route.tcl
source flow/clock_paths.tcl
source flow/eco_keep.tcl
set ::clock_tree_built 1

# Threads
# The revision's routes run after the base is finished, with nothing beside
# them, so they take twelve. The scratch router uses the same count, and its
# result depends on it.
set thread_count 12
set build_dir build/${design}_eco
set stage 5_4_eco_route_nets
file mkdir $build_dir/reports
set start_time [clock seconds]
load_stage $build_dir/5_3_eco_functional.odb
set block [ord::get_db_block]

# Nets of the functional ECOs
# The list names them without escapes, as the edit script wrote them. A net
# left with a single pin (a tie cell whose loads were swept) needs no wire,
# and its old wire would dangle, so it is removed.
set net_by_name [dict create]
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
set file [open $build_dir/5_3_eco_functional_nets.txt]
set nets {}
set single {}
foreach line [split [string trim [read $file]] "\n"] {
    if {![dict exists $net_by_name $line]} {
        error "$stage: no net $line in the database"
    }
    set net [dict get $net_by_name $line]
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        lappend single [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } else {
        lappend nets $net
    }
}
close $file

# Cells that the base lacks (the functional stage lists the base's cells).
# They are the ones shifted below, and the router keeps their insides clear
# of held wires.
set base_cells [dict create]
set file [open $build_dir/base_locations.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set base_cells [lindex $line 0] 1
}
close $file
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [string map {\\ {}} [$inst getName]]]
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_cells $inst
    }
}

# Clock-path nets of the base keep their wires, and new cells leave them
# (flow/clock_paths.tcl). The leaf that gains the new flops and every other
# net of the edit are routed again.
set changed [dict create]
foreach net $nets {
    dict set changed [$net getName] 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
keep_clock_paths $stage $changed
move_off_kept_wires $stage $new_cells

# Incremental global route
# The edits were made in an earlier session, so the incremental router never
# saw them, and it routes a net again only when its pins have moved since it
# started. One placed cell of each net is therefore shifted by 20 um while
# the router starts and put back after. A new cell is taken where there is
# one. Otherwise a base cell other than a register or a clock buffer is
# taken, and its other nets are routed too, since the router takes up their
# wires as well.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set listed [dict create]
foreach net $nets {
    dict set listed [$net getName] 1
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set shifted [dict create]
set extra {}

# Cells of the clock tree stay put, so that none of its nets is routed again
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

foreach net $nets {
    set cell ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {$inst in $new_cells} {
            set cell $inst
            break
        }
        if {$cell eq "" && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
                && ![on_clock_net $inst]} {
            set cell $inst
        }
    }
    if {$cell eq ""} {
        error "$stage: no cell to shift on [$net getName]"
    }
    if {[dict exists $shifted [$cell getName]]} continue
    lassign [$cell getLocation] x y
    dict set shifted [$cell getName] [list $x $y]
    $cell setLocation [expr {$x < $middle ? $x + 20 * $dbu : $x - 20 * $dbu}] $y
    foreach iterm [$cell getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial] || [dict exists $listed [$other getName]]} continue
        if {[$other getITermCount] + [$other getBTermCount] < 2} continue
        dict set listed [$other getName] 1
        lappend extra [$other getName]
    }
}
# Nets of new cells that the list lacks, such as the clock leaf of the new
# flops
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial] || [dict exists $listed [$other getName]]} continue
        dict set listed [$other getName] 1
        lappend extra [$other getName]
    }
}
eco_start
dict for {name place} $shifted {
    [$block findInst $name] setLocation {*}$place
}
set nets [concat [lmap net $nets {$net getName}] $extra]
puts "$stage: [llength $nets] nets to route ([llength $extra] not listed: $extra)"
puts "$stage: [llength $single] nets with one pin left out ($single), [dict size $shifted] cells shifted"

set start [clock seconds]
lassign [eco_route_nets $stage $nets 6 1 $new_cells] routed freed moved_wires rounds markers
if {[llength $::eco_keep_obstructions] > 0} {
    error "$stage: obstructions of the kept-wire markers left in the database"
}
set route_time [expr {[clock seconds] - $start}]

# Antennas
tee -variable antenna_log {check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt}
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] || $antenna_nets > 0} {
    error "$stage: check_antennas is not clean"
}

# Checks and database
set moved 0
foreach inst [$block getInsts] {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places [$inst getName]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$stage: $moved cells moved"
}
check_placement -verbose

# The edit script leaves the supply pins of the new cells open.
global_connect
check_routed_stage
write_db $build_dir/$stage.odb

# Extracted parasitics
# Written after the database, since extraction drops the router's patches.
set start [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
set extraction_time [expr {[clock seconds] - $start}]

set file [open $build_dir/reports/$stage.rpt w]
puts $file "[expr {[llength $nets] - [llength $extra] + [llength $single]}] nets listed, [llength $single] with one pin, [llength $extra] not listed, $routed routed, $freed held nets freed ($moved_wires of them changed)"
puts $file "$rounds router rounds, $markers router markers, $moved cells moved"
puts $file "run time (s): route $route_time, extraction $extraction_time, total [expr {[clock seconds] - $start_time}]"
close $file
puts [exec cat $build_dir/reports/$stage.rpt]
