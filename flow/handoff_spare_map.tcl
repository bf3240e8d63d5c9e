# ==============================================================
# handoff_spare_map.tcl   spare cell map of a final database
# ==============================================================

source [file join [file dirname [info script]] spare_use.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
if {![llength $spares]} { error "no spare cell in [file tail $::env(LAYOUT_DB)]" }

# Used spares
lassign [read_spare_used] used unread
if {[llength $unread]} { error "used spare list [file tail $::env(SPARE_USED)]: [join $unread {, }]" }
set names [lmap inst $spares {$inst getName}]
set strays [lmap name [dict keys $used] {expr {$name in $names ? [continue] : $name}}]
if {[llength $strays]} { error "listed as used and no spare cell of the database: $strays" }

# Places are the lower-left corners of the cells, in um. A used spare
# is marked with its role.
set map [open $::env(SPARE_MAP).part w]
puts $map "instance\tcell\tx_um\ty_um\torient\tuse"
foreach inst $spares {
    set name [$inst getName]
    set use [expr {[dict exists $used $name] ? "used [lindex [dict get $used $name] 1]" : "free"}]
    set box [$inst getBBox]
    puts $map [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $use]
}
close $map
file rename -force $::env(SPARE_MAP).part $::env(SPARE_MAP)
puts "spare map: [llength $spares] cells, [dict size $used] used"
