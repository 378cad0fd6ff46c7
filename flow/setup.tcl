# Ventnor-AGU libraries, corners and tool settings shared by every stage

set design ventnor_agu
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Cell libraries
# LVT is the primary flavour. RVT carries the clock gates, and SLVT is only
# for the repair steps.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc cell_libs {corner tags} {
    global lib_dir lib_dates vt_names
    set files {}
    foreach tag $tags {
        set vt [dict get $vt_names $tag]
        dict for {group date} $lib_dates {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Micro-tag macro
# Its Liberty is typical only, so both corners read the same view and the
# mode SDCs derate it to SS and FF.
set macro_master fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# Corners
# SS (0.63 V, 100 C) for mapping and setup, FF (0.77 V, 25 C) for hold.
set corners {ss SS ff FF}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin. SDFH and ICG cells enter only by script, and the
# x1p and xp sizes are the platform's own exclusions.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Cell choices
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set site_name asap7sc7p5t

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# Threads, fixed so that runs repeat
set thread_count 8

# Read LEF and Liberty for both corners
proc read_libraries {} {
    global tech_lef cell_lefs macro_lef corners vt_tags macro_lib
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef

    define_corners {*}[dict keys $corners]
    dict for {corner suffix} $corners {
        foreach lib [cell_libs $suffix $vt_tags] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Settings on a linked design
proc apply_settings {} {
    global dont_use_cells platform_dir
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    set_thread_count $::thread_count
}

# Routing layers, once the design has tracks
proc apply_routing_layers {} {
    global min_routing_layer min_clock_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# Read the flow's SDC and stop on any warning, so that a constraint that
# matches nothing fails the stage
proc read_constraints {} {
    set ::flow_scan_free 1
    tee -variable sdc_log {read_sdc constraints/ventnor_agu.func.sdc}
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} {
        error "SDC: $warning"
    }
}

# Open a stage database with libraries and constraints
proc load_stage {odb} {
    read_libraries
    read_db $odb
    apply_settings
    apply_routing_layers
    read_constraints
}

# Fail on setup checks, unconnected supplies or an open grid
proc check_stage {} {
    tee -variable setup_log {check_setup -verbose}
    if {[regexp {\S} $setup_log]} {
        error "check_setup is not clean"
    }

    set open_supplies 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_supplies
            }
        }
    }
    if {$open_supplies > 0} {
        error "$open_supplies supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Stage report: area and flavours, then slack at SS and FF and the worst
# setup paths once the cells are placed
proc report_stage {name {timing 1}} {
    global build_dir
    file mkdir $build_dir/reports
    set file $build_dir/reports/$name.rpt
    close [open $file w]

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set flavour "cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%"
    puts "$name: $flavour"
    set report [open $file a]
    puts $report $flavour
    close $report
    tee -append -file $file {report_design_area}
    if {!$timing} {
        return
    }

    foreach command {
        {report_worst_slack -max -digits 1}
        {report_tns -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
    } {
        tee -append -file $file $command
    }
}
