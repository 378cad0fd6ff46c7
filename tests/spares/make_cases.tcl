# Bad copies of a database with spares, for the spare check's self-test

set base $::env(SPARE_DB)
set cases $::env(CASE_DIR)

proc open_copy {} {
    global base
    set db [odb::dbDatabase_create]
    odb::read_db $db $base
    return $db
}

proc save {db name} {
    global cases
    odb::write_db $db $cases/$name.odb
    odb::dbDatabase_destroy $db
    puts "wrote $name"
}

# Input taken off its tie net onto a logic net
set db [open_copy]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_arbiter_1]
set logic_net ""
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] > 2
            && ![string match spare_* [$net getName]]} {
        set logic_net $net
        break
    }
}
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $logic_net
$spare setDoNotTouch 1
puts "spare_arbiter_1/A to [$logic_net getName]"
save $db input_used

# Output driving a load
set db [open_copy]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_replay_1]
set load [$block findInst spare_replay_2]
$spare setDoNotTouch 0
$load setDoNotTouch 0
set output_net [odb::dbNet_create $block spare_case_output]
[$spare findITerm Y] connect $output_net
[$load findITerm A] disconnect
[$load findITerm A] connect $output_net
$spare setDoNotTouch 1
$load setDoNotTouch 1
save $db output_loaded

# Spare removed
set db [open_copy]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_utag0_10]
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
save $db removed

# Spare moved by one site
set db [open_copy]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_control_20]
lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 54}] $y
$spare setPlacementStatus FIRM
$spare setDoNotTouch 1
save $db moved

# Spare left movable
set db [open_copy]
set block [[$db getChip] getBlock]
[$block findInst spare_lane2_7] setPlacementStatus PLACED
save $db movable

# Gate left without dont_touch
set db [open_copy]
set block [[$db getChip] getBlock]
[$block findInst spare_verify_5] setDoNotTouch 0
save $db touchable
