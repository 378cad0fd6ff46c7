# Metal-only check of a changed base against the base's final database
#
# A change that keeps every layer below the first metal must keep every
# instance, filler and tap cells included: the same names, masters, places,
# orientations and placement status, none added or removed. Its connections
# may change only on the nets that the edit list names and on the tie nets of
# the spares that it connects. scripts/check_revision.tcl compares macros,
# supply wiring and clock-path wiring as well.
#
#   BASE_DB    the base (default build/ventnor_agu/6_final.odb)
#   METAL_DB   the changed base (default build/ventnor_agu_metal/5_5_metal.odb)
#   METAL_EDIT the edit list (default tests/cases/metal_trial.tsv)
#   SPARE_LIST the spare list (default eco/spares.tsv)
#
# The last line is METAL-ONLY PASS or METAL-ONLY FAIL, and the exit code is
# 1 on a failure.

set failures {}
proc fail {reason} {
    global failures
    lappend failures $reason
    puts "FAIL: $reason"
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "METAL-ONLY FAIL"
        exit 1
    }
    puts "METAL-ONLY PASS"
    exit 0
}

proc open_block {path} {
    if {![file exists $path]} {
        fail "no database $path"
        finish
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        fail "cannot read $path: $message"
        finish
    }
    return [[$db getChip] getBlock]
}

set base_path [setting BASE_DB build/ventnor_agu/6_final.odb]
set metal_path [setting METAL_DB build/ventnor_agu_metal/5_5_metal.odb]
set edit_path [setting METAL_EDIT tests/cases/metal_trial.tsv]
set spare_path [setting SPARE_LIST eco/spares.tsv]
puts "base $base_path"
puts "changed $metal_path"
set base [open_block $base_path]
set metal [open_block $metal_path]

# Nets that the edit may change: those it names, and the tie nets of the
# spares whose inputs it connects
set ties [dict create]
if {[catch {open $spare_path} file]} {
    fail "no spare list $spare_path"
    finish
}
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    dict set ties [lindex $fields 0] [lindex $fields 6]
}
close $file
set allowed [dict create]
if {[catch {open $edit_path} file]} {
    fail "no edit list $edit_path"
    finish
}
set edits 0
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line action pin net_name
    dict set allowed $net_name 1
    set cell [regsub {/[^/]+$} $pin {}]
    if {$action eq "connect" && [dict exists $ties $cell]} {
        dict set allowed "[dict get $ties $cell]_net" 1
    }
    if {$action eq "move"} {
        dict set allowed "from $pin" 1
    }
    incr edits
}
close $file
if {$edits == 0} {
    fail "the edit list $edit_path lists no edit"
}

# Instances
proc instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}
set old [instances $base]
set new [instances $metal]
set differ {}
dict for {name place} $old {
    if {![dict exists $new $name]} {
        lappend differ "$name removed"
    } elseif {[dict get $new $name] ne $place} {
        lappend differ "$name $place, now [dict get $new $name]"
    }
}
dict for {name place} $new {
    if {![dict exists $old $name]} {
        lappend differ "$name added"
    }
}
set fillers 0
dict for {name place} $old {
    if {[string match FILLER* [lindex $place 0]]} {
        incr fillers
    }
}
puts [format "%-28s %8d %8d" "instances" [dict size $old] [dict size $new]]
puts [format "%-28s %8d" "  fillers in the base" $fillers]
puts [format "%-28s %8s %8d" "  added, removed or changed" "" [llength $differ]]
foreach entry [lrange $differ 0 9] {
    puts "  $entry"
}
if {[llength $differ] > 0} {
    fail "[llength $differ] instances added, removed, moved or changed"
}
if {$fillers == 0} {
    fail "the base has no filler, so it is not a final database"
}

# Connections: every pin's net, by instance and pin name
proc connections {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set old [connections $base]
set new [connections $metal]
set changed {}
foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set before [expr {[dict exists $old $name] ? [dict get $old $name] : {}}]
    set after [expr {[dict exists $new $name] ? [dict get $new $name] : {}}]
    if {$before ne $after} {
        lappend changed $name
    }
}
set unlisted {}
foreach name $changed {
    if {[dict exists $allowed $name]} continue
    # The net that a moved pin left
    set listed 0
    foreach pin [dict get $old $name] {
        if {[dict exists $allowed "from $pin"]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend unlisted $name
    }
}
puts [format "%-28s %8d" "nets with new connections" [llength $changed]]
foreach name $changed {
    puts "  $name"
}
if {[llength $changed] == 0} {
    fail "no connection changed, so the edit was not applied"
}
if {[llength $unlisted] > 0} {
    fail "[llength $unlisted] nets changed that the edit does not name: [lrange $unlisted 0 9]"
}
finish
