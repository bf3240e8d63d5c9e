# ==============================================================
# handoff_check_spares.tcl   spare map read back on the netlist
# ==============================================================

source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] spare_members.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

set block_file [read_block $::env(BLOCK_FILE)]
set design     [dict get $block_file design]
lassign [dict get $block_file size] width height

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
set block [ord::get_db_block]

# --------------------------------------------------------------
# Map rows
# --------------------------------------------------------------

set map_file [open $::env(SPARE_MAP)]
set header [gets $map_file]
verdict [expr {$header eq "instance\tcell\tx_um\ty_um\torient\tuse"}] "spare map header: $header"

set mapped [dict create]
set marks  [dict create]
set unread {}
set wrong  {}
set outside {}
while {[gets $map_file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]] ||
        ![regexp {^(free|used \S.*)$} [lindex $fields 5]]} {
        lappend unread $line
        continue
    }
    lassign $fields name cell x y orient use
    dict set mapped $name $cell
    dict set marks $name $use
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        lappend wrong $name
    }
    if {$x < 0 || $y < 0 || $x > $width || $y > $height} {
        lappend outside $name
    }
}
close $map_file

verdict [expr {![llength $unread]}] "spare map lines read, unread: [listed $unread]"
verdict [expr {[dict size $mapped] > 0 && ![llength $wrong]}] \
    "spare map: [dict size $mapped] cells, each in the netlist as its cell, differing: [listed $wrong]"
verdict [expr {![llength $outside]}] "spare places inside the ${width} x ${height} um outline, outside: [listed $outside]"

# --------------------------------------------------------------
# Netlist spares and whole clusters
# --------------------------------------------------------------

set unmapped {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $mapped $name]} { lappend unmapped $name }
    if {[regexp {^(spare_[0-9]+)_} $name -> prefix]} { dict incr clusters $prefix }
}
set members [expr {[llength $::spare_members] / 4}]
set partial [lmap prefix [dict keys $clusters] {expr {[dict get $clusters $prefix] == $members ? [continue] : $prefix}}]
verdict [expr {![llength $unmapped]}] "netlist spares in the map, missing: [listed $unmapped]"
verdict [expr {[dict size $clusters] > 0 && ![llength $partial]}] \
    "[dict size $clusters] clusters of $members cells, incomplete: [listed $partial]"

# --------------------------------------------------------------
# Use marks against the used list and the netlist
# --------------------------------------------------------------

lassign [read_spare_used] used unread_used
verdict [expr {![llength $unread_used]}] "used spare list lines read, unread: [join [listed $unread_used] {; }]"

set unlike_list {}
dict for {name use} $marks {
    if {[dict exists $used $name]} {
        lassign [dict get $used $name] cell role
        if {$use ne "used $role" || $cell ne [dict get $mapped $name]} { lappend unlike_list $name }
    } elseif {$use ne "free"} {
        lappend unlike_list $name
    }
}
foreach name [dict keys $used] {
    if {![dict exists $marks $name]} { lappend unlike_list $name }
}
verdict [expr {![llength $unlike_list]}] \
    "spare use marks as in the used list of [dict size $used], differing: [listed $unlike_list]"

set unlike_netlist {}
dict for {name use} $marks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set in_use [expr {[llength [spare_uses $inst]] > 0}]
    if {$in_use != [string match used* $use]} { lappend unlike_netlist $name }
}
verdict [expr {![llength $unlike_netlist]}] "spare use marks as in the netlist, differing: [listed $unlike_netlist]"

finish "spare map [file tail $::env(SPARE_MAP)]"
