# Ventnor-AGU set and mask paths on placement parasitics, for the base and the ECO databases

source flow/setup.tcl
set thread_count 3
set ::clock_tree_built 1
load_stage $::env(TIMING_DB)
set report $::env(TIMING_REPORT)
close [open $report w]

# Placement estimates on every net
# The ECO's new nets have no extracted parasitics yet, so the base is timed
# the same way for a like-for-like comparison.
estimate_parasitics -placement

report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Set logic, stage-B operands to the macro read address
set operands [get_pins -hierarchical {load*.port.adder.base*/QN load*.port.adder.disp*/QN}]
set addresses [get_pins -hierarchical {load*.port.utag.*.macro/raddr_in*}]
set file [open $report a]
puts $file "\nset logic: stage-B operands to the macro read address, SS"
close $file
report_checks -path_delay max -corner ss -from $operands -to $addresses -digits 1 -fields {fanout cap slew} >> $report

# Arbiter, head way to the replay queue and the load outputs
set head_way [get_pins -hierarchical {arbiter.head_way*/QN}]
set file [open $report a]
puts $file "\narbiter: head way onwards, SS"
close $file
report_checks -path_delay max -corner ss -from $head_way -digits 1 -fields {fanout cap slew} >> $report

# New cells of each change
foreach change {set mask} {
    set cells [get_cells -quiet rev_${change}_*]
    if {$change eq "mask"} {
        set cells [concat $cells [get_cells -quiet -hierarchical {arbiter.loss_count* arbiter.starve_mask*}]]
    }
    if {[llength $cells] == 0} continue
    set pins [get_pins -of_objects $cells -filter "direction == output"]
    set file [open $report a]
    puts $file "\nnew cells of the $change change: [llength $cells]"
    close $file
    report_checks -path_delay max -corner ss -through $pins -digits 1 -fields {fanout cap slew} >> $report
    report_checks -path_delay min -corner ff -through $pins -digits 1 >> $report
}
