# Ventnor-AGU metal-only change: spares of the base rewired, every cell left in place
#
# Reads the base before its filler (5_4_spares.odb), the spare list
# (eco/spares.tsv) and an edit list (METAL_EDIT), one action a line:
#
#   drive   SPARE/PIN  NET   an open output of a spare drives a new net
#   connect SPARE/PIN  NET   an input of a spare leaves its tie net for NET
#   move    CELL/PIN   NET   an input of any cell leaves its net for NET
#
# NET of connect and move is a net of the base or one that an earlier drive
# made. Only the changed nets are routed, with every other wire held and the
# base's clock-path wires kept (flow/eco_keep.tcl). No cell is added, moved,
# resized or removed: the stage fails if one is. The filler of the base is
# then placed again, so that every base layer below the first metal can be
# compared with the base's final database (scripts/check_metal_only.tcl).
# Written to build/ventnor_agu_metal.

source flow/setup.tcl
source flow/eco_route.tcl
source flow/clock_paths.tcl
source flow/eco_keep.tcl
set ::clock_tree_built 1

# Threads
# The scratch router's result depends on the count, so it is fixed.
set thread_count 4
set stage 5_5_metal
set base_dir $build_dir
set build_dir build/${design}_metal
set edit_file [expr {[info exists ::env(METAL_EDIT)] ? $::env(METAL_EDIT) : "tests/cases/metal_trial.tsv"}]
set spare_file eco/spares.tsv
file mkdir $build_dir/reports $build_dir/logs
set start_time [clock seconds]

load_stage $base_dir/5_4_spares.odb
read_spef -corner ss $base_dir/5_4_spares.spef
read_spef -corner ff $base_dir/5_4_spares.spef
read_constraints
set block [ord::get_db_block]
set before [eco_slack_rows before]

# Spare list: name, cell, x, y, orientation, cluster, tie cell, leaves
set spares [dict create]
set file [open $spare_file]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
        error "$stage: $spare_file: not eight fields: $line"
    }
    dict set spares [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# Edit list
set edits {}
set file [open $edit_file]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3 || [lindex $line 0] ni {drive connect move}
            || ![regexp {^(.+)/([^/]+)$} [lindex $line 1] -> cell pin]} {
        error "$stage: $edit_file line $number: not 'drive|connect|move CELL/PIN NET': $line"
    }
    lappend edits [list $number [lindex $line 0] $cell $pin [lindex $line 2]]
}
close $file
if {[llength $edits] == 0} {
    error "$stage: $edit_file lists no edit"
}

# Every placed cell as it was, fillers aside
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc edit_pin {number cell pin} {
    global block stage
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "$stage: edit line $number: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$stage: edit line $number: $cell has no pin $pin"
    }
    return $iterm
}

# Slack through each moved pin before the edit, for the report
proc moved_pin_rows {label} {
    global edits
    set rows {}
    foreach edit $edits {
        lassign $edit number action cell pin
        if {$action ne "move"} continue
        foreach {check delay corner} {setup max ss hold min ff} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -through $cell/$pin \
                -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            lappend rows [format "%-8s %-24s %-6s %-3s %9s" $label $cell/$pin $check \
                [string toupper $corner] $slack]
        }
    }
    return $rows
}
set moved_before [moved_pin_rows before]

eco_start
set used {}
set new_nets {}
foreach edit $edits {
    lassign $edit number action cell pin net_name
    set iterm [edit_pin $number $cell $pin]
    set net [$block findNet $net_name]
    switch $action {
        drive {
            if {![dict exists $spares $cell] || [lindex [dict get $spares $cell] 5] eq "-"} {
                error "$stage: edit line $number: $cell is not a spare gate or flop of the list"
            }
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
                error "$stage: edit line $number: $cell/$pin is not an open output"
            }
            if {$net ne "NULL"} {
                error "$stage: edit line $number: net $net_name exists already"
            }
            set net [odb::dbNet_create $block $net_name]
            lappend new_nets $net_name
        }
        connect {
            if {![dict exists $spares $cell] || [lindex [dict get $spares $cell] 5] eq "-"} {
                error "$stage: edit line $number: $cell is not a spare gate or flop of the list"
            }
            set tie [lindex [dict get $spares $cell] 5]
            set old [$iterm getNet]
            if {![$iterm isInputSignal] || $old eq "NULL"
                    || [$old getName] ne "${tie}_net"} {
                error "$stage: edit line $number: $cell/$pin is not an input on the net of $tie"
            }
        }
        move {
            if {[dict exists $spares $cell]} {
                error "$stage: edit line $number: $cell is a spare: use connect"
            }
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                error "$stage: edit line $number: $cell/$pin is not a connected input"
            }
        }
    }
    if {$net eq "NULL"} {
        error "$stage: edit line $number: no net $net_name"
    }
    if {$action ne "drive" && [$net getSigType] in {POWER GROUND CLOCK}} {
        error "$stage: edit line $number: $net_name is a supply or clock net"
    }
    # Spare gates are dont_touch, which bars any connection change. It is
    # lifted for the edit and set again after, so that no later step
    # resizes a used spare either.
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    if {[dict exists $spares $cell] && $cell ni $used} {
        lappend used $cell
    }
    puts "$stage: line $number: $action $cell/$pin $net_name"
}

# A new net needs a driver and a load
foreach net_name $new_nets {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        error "$stage: new net $net_name has no load"
    }
}

# Nets to route: the changed ones. The base's clock-path nets keep their
# wires.
set nets [eco_changed_nets]
set changed [dict create]
foreach net_name $nets {
    dict set changed $net_name 1
}
keep_clock_paths $stage $changed
foreach net_name $nets {
    if {[eco_route_kept $net_name]} {
        error "$stage: the edit changes clock-path net $net_name"
    }
}
puts "$stage: [llength $used] spares used ([join $used {, }]), [llength $nets] nets to route: $nets"

set start [clock seconds]
lassign [eco_route_nets $stage $nets 6 1 {}] routed freed moved_wires rounds markers
if {[llength $::eco_keep_obstructions] > 0} {
    error "$stage: obstructions of the kept-wire markers left in the database"
}
set route_time [expr {[clock seconds] - $start}]

# Metal only: every cell of the base as it was
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] > 0 || [llength [$block getInsts]] != [dict size $places]} {
    error "$stage: not metal only: [llength $changed_cells] cells added, moved or resized: [lrange $changed_cells 0 9]"
}

# The base's filler: the masters and order of flow/finish.tcl, so that the
# filler comes back where it was, which scripts/check_metal_only.tcl proves
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose
global_connect

set extraction_time [eco_save_stage $stage]
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v

# Report: slack at both corners before and after, and the worst paths
# through every pin of the used spares
set file [open $build_dir/reports/$stage.rpt w]
puts $file "[llength $edits] edits from $edit_file, [llength $used] spares used, [llength $new_nets] new nets"
puts $file "[llength $nets] nets changed, $routed routed, $freed held nets freed ($moved_wires of them changed), $rounds router rounds, $markers router markers"
puts $file "0 cells added, moved, resized or removed"
puts $file "run time (s): route $route_time, extraction $extraction_time, total [expr {[clock seconds] - $start_time}]"
puts $file [format "%-8s %-6s %-3s %9s %10s" stage check "" WNS TNS]
puts $file [join [concat $before [eco_slack_rows after]] "\n"]
puts $file [format "%-8s %-24s %-6s %-3s %9s" stage "moved pin" check "" slack]
puts $file [join [concat $moved_before [moved_pin_rows after]] "\n"]
close $file
foreach cell $used {
    set inst [$block findInst $cell]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin "$cell/[[$iterm getMTerm] getName]"
        foreach command [list \
            "report_checks -path_delay max -scenes ss -through $pin -format full -digits 1" \
            "report_checks -path_delay min -scenes ff -through $pin -format full -digits 1"] {
            tee -append -file $build_dir/reports/$stage.rpt $command
        }
    }
}
puts [exec cat $build_dir/reports/$stage.rpt]
