# Micro-tag macro paths, one corner and mode a session
#
# PATHS_CORNER (ss or ff) and PATHS_MODE (func or shift) pick the session.
# SS reports setup and FF hold, for the paths that the macros launch and for
# their input pins. PATHS_SDC replaces the mode SDC, to compare derates.

source flow/setup.tcl

set path_corners {ss {SS max setup} ff {FF min hold}}
if {![info exists ::env(PATHS_CORNER)] || ![dict exists $path_corners $::env(PATHS_CORNER)]} {
    error "PATHS_CORNER must be ss or ff, one corner a session"
}
set corner $::env(PATHS_CORNER)
lassign [dict get $path_corners $corner] lib_corner delay_type check
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/$design.$mode.sdc"}]
set stage_db [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/6_final.odb"}]
set stage_spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build_dir/6_final.spef"}]
set output [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$build_dir/reports/macro_paths.$mode.$corner.rpt"}]
foreach file [list $stage_db $sdc] {
    if {![file exists $file]} {
        error "no $file"
    }
}

# One corner only
define_corners $corner
foreach lib [cell_libs $lib_corner $vt_tags] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $stage_db
apply_settings

# Parasitics before the constraints, so that port budgets count from the
# routed mean arrival. Without a SPEF the wires are estimated from placement.
if {$stage_spef ne "none"} {
    if {![file exists $stage_spef]} {
        error "no $stage_spef"
    }
    read_spef $stage_spef
    set wires [file tail $stage_spef]
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc

# Macro pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macros] != 8} {
    error "expected 8 $macro_master instances, found [llength $macros]"
}
set outputs {}
set inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {$name in {wclk rclk}} continue
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    error "no macro data pins found"
}

# Worst slack of each group, the registers it ends at, the worst paths
set file [open $output w]
puts $file "Written by scripts/macro_paths.tcl from [file tail $stage_db] ($wires) and [file tail $sdc], $mode mode at $lib_corner, $check"
set worst {}
foreach {group select} [list launched [list -from $outputs] input_pins [list -to $inputs]] {
    set paths [find_timing_paths -path_delay $delay_type {*}$select -group_path_count 5000 -endpoint_path_count 1]
    # In shift every register takes its scan input, so no macro output is read
    if {[llength $paths] == 0 && $group eq "launched" && $mode eq "shift"} {
        puts $file ""
        puts $file "$group: [llength [lindex $select 1]] pins, no timed path (scan_en is 1)"
        lappend worst $group none
        continue
    }
    if {[llength $paths] == 0} {
        error "no $group paths at $lib_corner in $mode"
    }
    set slack [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
    puts $file ""
    set pins [llength [lindex $select 1]]
    puts $file [format "%s: %d pins, %d endpoints, worst %s slack %.1f ps" $group $pins [llength $paths] $check $slack]
    set ends {}
    foreach path $paths {
        set end [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]}]
        dict incr ends $end
    }
    if {$group eq "launched"} {
        foreach end [lsort [dict keys $ends]] {
            puts $file [format "  %4d %s" [dict get $ends $end] $end]
        }
    }
    lappend worst $group $slack
}
puts $file ""
close $file

# The two worst paths of each group in full
foreach select [list [list -from $outputs] [list -to $inputs]] {
    if {[dict get $worst [expr {[lindex $select 0] eq "-from" ? "launched" : "input_pins"}]] eq "none"} continue
    report_checks -path_delay $delay_type {*}$select -group_path_count 2 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $output
}
puts "macro paths, $mode at $lib_corner: [join [lmap {group slack} $worst {expr {$slack eq "none" ? "$group none" : [format "%s %.1f ps" $group $slack]}}] {, }]"
