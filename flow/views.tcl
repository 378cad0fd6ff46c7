# Ventnor-AGU hand-off views, one corner and mode a session
#
# VIEW_CORNER (ss, tt or ff) and VIEW_MODE (func or shift) pick the session.
# The functional sessions write Liberty and SPEF for their corner, the SS one
# the LEF abstract as well, and each mode at SS writes its SDC.

source flow/setup.tcl

set view_corners {ss SS tt TT ff FF}
if {![info exists ::env(VIEW_CORNER)] || ![dict exists $view_corners $::env(VIEW_CORNER)]} {
    error "VIEW_CORNER must be ss, tt or ff, one corner a session"
}
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $build_dir/views
file mkdir $views_dir

# One corner only
# With several corners loaded the fast model takes the slow clock-to-output,
# which hides hold misses at the core.
define_corners $corner
foreach lib [cell_libs [dict get $view_corners $corner] $vt_tags] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $build_dir/6_final.odb
apply_settings

# Parasitics
# Extracted before the constraints are read, so that the port budgets count
# from the register nearest the routed mean arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$mode eq "func"} {
    write_spef $views_dir/$design.$corner.spef
}

# Constraints without port drivers
# The model would count the clock port's driving cell into every arc, so the
# core supplies its own drivers.
set file [open constraints/$design.$mode.sdc]
set sdc_text [read $file]
close $file
set view_sdc $views_dir/$design.$mode.$corner.in.sdc
set file [open $view_sdc w]
puts $file [regsub -all -line {^set_driving_cell .*$} $sdc_text ""]
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
# The copy still sources the budget helper of the sign-off installation, so
# only the SDC that write_sdc resolves below is handed off.
file delete $view_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $views_dir/$design.$corner.lib
}

# Constraints as resolved on the routed block
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views_dir/$design.$mode.sdc
}

if {$corner ne "ss" || $mode ne "func"} {
    exit 0
}

# LEF abstract
# M1 to M6 are covered where they hold shapes. On M7 the reserved tracks must
# stay open for the core's buses, and every other track is closed, since the
# block may route on any of them. Each OBS stripe reaches to one spacing from
# the reserved wires on either side.
set raw_lef $views_dir/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set gap [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer $reserved]
set edges [list [expr {[$die xMin] - $gap}] {*}$reserved [expr {[$die xMax] + $gap}]]
set stripes "    LAYER M7 ;\n"
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x0 [expr {max($left + $gap, [$die xMin])}]
    set x1 [expr {min($right - $gap, [$die xMax])}]
    if {$x1 > $x0} {
        append stripes [format "      RECT %.4f %.4f %.4f %.4f ;\n" \
            [expr {double($x0) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
}

set file [open $raw_lef]
set lef [read $file]
close $file
# The writer's own M7 obstruction is replaced by the stripes
regsub {\n    LAYER M7 ;\n( +RECT [^\n]*\n)+} $lef "\n" lef
if {![regsub {(  OBS\n)} $lef "\\1$stripes" lef]} {
    error "the abstract has no OBS section"
}
set file [open $views_dir/$design.lef w]
puts -nonewline $file $lef
close $file
puts "LEF: [llength $reserved] reserved M7 tracks left open"
