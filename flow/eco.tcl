# Ventnor-AGU timing ECO on the routed database
#
# The base runs it on its detailed route (5_route into 5_2_eco). The ECO
# revision runs it on its last routed stage, with ECO_SWAP_DIR,
# ECO_SWAP_FROM and ECO_SWAP_STAGE naming its folder and stages.

source flow/setup.tcl
source flow/eco_swap_names.tcl
set ::clock_tree_built 1
load_stage $swap_dir/$swap_from.odb

set block [ord::get_db_block]

source flow/net_names.tcl

# Extracted parasitics at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $swap_dir/$swap_stage.spef
read_spef -corner ss $swap_dir/$swap_stage.spef
read_spef -corner ff $swap_dir/$swap_stage.spef
read_constraints

file mkdir $swap_dir/reports
set report $swap_dir/reports/$swap_stage.rpt
close [open $report w]
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
} {
    tee -append -file $report $command
}

# Same cell in another flavour, or "" where there is none
proc flavour {inst tag} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
        return ""
    }
    set master [[ord::get_db] findMaster $stem$tag]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# Instances that drive the data part of the failing paths, clock tree left
# out. They are all collected before any swap, since a swap rebuilds the
# timing graph under the paths.
proc failing_drivers {delay} {
    set found {}
    set ends [find_timing_paths -path_delay $delay -slack_max 0.0 \
        -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} continue
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    puts "$delay: [llength $ends] failing endpoints"
    return [dict keys $found]
}

set ::swapped {}
proc swap {name master} {
    set inst [sta::find_instance $name]
    dict set ::swapped [[sta::sta_to_db_inst $inst] getName] [$master getName]
    replace_cell $inst [$master getName]
}

# Setup
# Every LVT or RVT cell on a failing path becomes SLVT, a round at a time,
# until no path fails or no cell is left to swap. The L, R and SL views of a
# cell differ only in their implant layers, so a swap moves no pin or wire.
set setup_swaps 0
for {set round 1} {$round <= 20} {incr round} {
    set swaps {}
    foreach name [failing_drivers max] {
        set inst [sta::sta_to_db_inst [sta::find_instance $name]]
        set master [flavour $inst SL]
        if {$master ne "" && $master ne [$inst getMaster]} {
            lappend swaps $name $master
        }
    }
    dict for {name master} $swaps {
        swap $name $master
    }
    incr setup_swaps [dict size $swaps]
    if {[dict size $swaps] == 0} break
}

# Hold
# A buffer or delay cell on a failing hold path goes one flavour slower (SL
# to L, L to R) where the setup slack through it keeps 20 ps. Other cells
# stay, since the RVT views of some (XOR2, XNOR2, HAxp5) lack arcs at one
# corner. New delay cells would need new routing, and an incremental
# detailed route on this database did not keep the existing wires (run P9).
set hold_swaps 0
set slower {SL L L R}
for {set round 1} {$round <= 20} {incr round} {
    set swaps {}
    foreach name [failing_drivers min] {
        set inst [sta::sta_to_db_inst [sta::find_instance $name]]
        if {![regexp {^(BUF|HB).*_(L|SL)$} [[$inst getMaster] getName] -> kind tag]} continue
        set output [lindex [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] 0]
        if {[get_property $output slack_max] < 20.0} continue
        set master [flavour $inst [dict get $slower $tag]]
        if {$master ne ""} {
            lappend swaps $name $master
        }
    }
    dict for {name master} $swaps {
        swap $name $master
    }
    incr hold_swaps [dict size $swaps]
    if {[dict size $swaps] == 0} break
}

# Slew
# The setup ECO stage's repair_design times the routed nets on wire-load
# models, since the database has no estimate, and it left one BUFx2 net at
# 328 ps against 320 (P21 B). Drivers of pins within 5% of the limit at SS
# go to SLVT here, which moves no pin or wire.
set slew_swaps 0
set_max_transition 304 [current_design]
tee -variable slew_log {report_check_types -max_slew -violators}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $slew_log] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "slew: no pin $pin_name"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name [$driver instance]]
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set master [flavour $inst SL]
    if {$master ne "" && $master ne [$inst getMaster]} {
        swap $name $master
        incr slew_swaps
    }
}
set_max_transition 320 [current_design]

set file [open $report a]
puts $file "flavour swaps: $setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew"
close $file
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_checks -path_delay max -group_path_count 3 -format end -digits 1}
    {report_checks -path_delay min -group_path_count 3 -format end -digits 1}
} {
    tee -append -file $report $command
}

# Swap list
# Extraction drops the router's patches from the database in memory, so the
# swaps are applied to the routed database in a session of their own.
set file [open $swap_dir/${swap_stage}_swaps.txt w]
dict for {name master} $::swapped {
    puts $file [list $name $master]
}
close $file
