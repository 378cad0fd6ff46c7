# Bad copies of a metal-only change for the metal-only check's self-test

set_thread_count 2
set cases $::env(CASE_DIR)

proc first_inst {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]
                && ![string match spare_* [$inst getName]]} {
            return $inst
        }
    }
    error "no cell of $pattern"
}

# One filler moved by a site
read_db $::env(METAL_DB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler [first_inst $block FILLER*]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + $site_width}] $y
puts "filler_moved: [$filler getName] from $x $y"
write_db $cases/filler_moved.odb

# One cell swapped to another flavour in place
set inst [first_inst $block INVx1_ASAP7_75t_L]
$filler setLocation $x $y
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
$inst swapMaster $master
puts "flavour: [$inst getName] to INVx1_ASAP7_75t_SL"
write_db $cases/flavour.odb
