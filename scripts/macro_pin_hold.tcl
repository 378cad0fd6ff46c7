# Hold slack at each micro-tag macro input pin, routed database, FF corner

source flow/setup.tcl
set ::clock_tree_built 1
set stage_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/6_final.odb"}]
set stage_spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/6_final.spef"}]
foreach file [list $stage_db $stage_spef] {
    if {![file exists $file]} {
        error "no $file"
    }
}

# FF only, functional mode as signed off
define_corners ff
foreach lib [cell_libs FF $vt_tags] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $stage_db
apply_settings
read_spef $stage_spef
read_sdc constraints/ventnor_agu.func.sdc

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[$mterm getName]]
        if {[$mterm getName] in {wclk rclk}} continue
        set slack [get_property $pin slack_min]
        lappend rows [list [$inst getName] [$mterm getName] $slack]
    }
}
if {[llength $rows] == 0} {
    error "no macro input pins found"
}

# Worst pin of each macro, then every pin under 10 ps
set output [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$build_dir/reports/macro_pin_hold.rpt"}]
set file [open $output w]
puts $file "Written by scripts/macro_pin_hold.tcl from [file tail $stage_db] and [file tail $stage_spef], functional mode at FF"
puts $file [format "%-38s %-5s %s" macro pins "worst hold slack at FF (ps)"]
foreach inst [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set mine [lsearch -all -inline -exact -index 0 $rows $inst]
    set worst [lindex [lsort -real -index 2 $mine] 0]
    puts $file [format "%-38s %-5d %.1f (%s)" $inst [llength $mine] [lindex $worst 2] [lindex $worst 1]]
}
puts $file ""
puts $file "pins under 10 ps:"
foreach row [lsort -real -index 2 $rows] {
    if {[lindex $row 2] < 10} {
        puts $file [format "  %s/%s %.1f" {*}$row]
    }
}
close $file
puts "[llength $rows] macro input pins, worst [format %.1f [lindex [lsort -real -index 2 $rows] 0 2]] ps"
