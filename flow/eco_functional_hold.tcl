# Ventnor-AGU functional ECO revision, hold cells on the routed new connections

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
set stage 5_4_eco_route
set start_time [clock seconds]
load_stage $build_dir/5_4_eco_route_nets.odb
read_spef -corner ss $build_dir/5_4_eco_route_nets.spef
read_spef -corner ff $build_dir/5_4_eco_route_nets.spef
read_constraints
set block [ord::get_db_block]

# Worst paths through the new cells of each change, and the scan links of
# the new flops
proc report_new_paths {report label} {
    set flops [get_cells -quiet {arbiter.loss_count* arbiter.starve_mask*}]
    foreach change {set mask fanout} {
        set cells [get_cells -quiet rev_${change}_*]
        if {$change eq "mask"} {
            set cells [concat $cells $flops]
        }
        if {[llength $cells] == 0} continue
        set pins [get_pins -of_objects $cells -filter "direction == output"]
        set file [open $report a]
        puts $file "\n$label: $change change, [llength $cells] cells"
        close $file
        foreach command [list \
            [list report_checks -path_delay max -scenes ss -through $pins -format end -digits 2] \
            [list report_checks -path_delay min -scenes ff -through $pins -format end -digits 2] \
            [list report_checks -path_delay min -scenes ss -through $pins -format end -digits 2]] {
            tee -append -file $report $command
        }
    }
    set file [open $report a]
    puts $file "\n$label: scan links of the new flops, FF"
    close $file
    set scan_ins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $flops -filter "direction == output"]] \
        -filter "direction == input"]
    tee -append -file $report [list report_checks -path_delay min -scenes ff -to $scan_ins \
        -group_path_count 8 -endpoint_path_count 1 -format end -digits 2]
}

file mkdir $build_dir/reports
set report $build_dir/reports/$stage.rpt
close [open $report w]
set before [eco_slack_rows routed]
set setup_before [sta::worst_slack -scene ss -max]
report_new_paths $report routed
set times {}

# Timing repair
# The base's routed repairs in one round: slew and setup with the same
# margins as its setup ECO, and hold cells with the margin of its hold ECO,
# which covers the step from estimated to extracted wire on the new nets and
# on the neighbours that the router moves. Sizing for a setup margin stalled
# the router in the select corner, in the base (P21 B) and in this stage on
# P20 C, so only failing endpoints are sized. The clock tree is the base's,
# so the base's buffers at delay-chain registers are not added here.
set setup_margin 0.0
set hold_margin 4.0
set hold_cell HB1xp67_ASAP7_75t_L
eco_start
set start [clock seconds]
set estimate [eco_repair_setup $setup_margin]
set extra [eco_repair_hold $hold_margin $hold_cell]
lappend times repair [expr {[clock seconds] - $start}]

# Placement and routing of the changed cells
set changed [eco_changed_cells]
set new_cells [llength $changed]
set moved 0
set nets {}
set route_summary "no route"
if {$new_cells > 0} {
    set start [clock seconds]
    eco_place
    # Clock-path nets keep their wires, and changed cells leave them
    set changed_nets [dict create]
    foreach net_name [eco_changed_nets] {
        dict set changed_nets $net_name 1
    }
    keep_clock_paths $stage $changed_nets
    move_off_kept_wires $stage $changed
    lappend times place [expr {[clock seconds] - $start}]
    set moved [eco_moved_cells $stage $changed]
    set nets [eco_changed_nets]
    set start [clock seconds]
    lassign [eco_route_nets $stage $nets 6 1 $changed] routed freed moved_wires rounds markers
    if {[llength $::eco_keep_obstructions] > 0} {
        error "$stage: obstructions of the kept-wire markers left in the database"
    }
    lappend times route [expr {[clock seconds] - $start}]
    set route_summary "$routed routed, $freed held nets freed ($moved_wires of them changed), $rounds router rounds, $markers router markers"
} else {
    # Nothing was routed, so the route has no markers of its own.
    close [open $build_dir/reports/${stage}_drc.rpt w]
}

# Database and extracted parasitics
lappend times extraction [eco_save_stage $stage]
lappend times total [expr {[clock seconds] - $start_time}]

# Report
set file [open $report a]
puts $file "\nsetup margin $setup_margin ps (estimate after repair [format %.2f $estimate] ps), hold margin $hold_margin ps"
puts $file "$new_cells new or resized cells ($extra hold cells by insert_buffer), $moved resized cells moved"
puts $file "[llength $nets] nets changed, $route_summary"
puts $file "run time (s): $times"
puts $file [format "%-8s %-6s %-3s %9s %10s" stage check "" WNS TNS]
puts $file [join [concat $before [eco_slack_rows hold]] "\n"]
close $file
report_new_paths $report hold
foreach command {
    {report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 2}
    {report_checks -path_delay max -scenes ss -group_path_count 3 -format end -digits 1}
} {
    tee -append -file $report $command
}

eco_check_hold $stage $setup_before
