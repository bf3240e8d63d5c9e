# ==============================================================
# handoff_spare_map.tcl   spare cell map of a final database
# ==============================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
if {![llength $spares]} { error "no spare cell in [file tail $::env(LAYOUT_DB)]" }

# Places are the lower-left corners of the cells, in um.
set map [open $::env(SPARE_MAP).part w]
puts $map "instance\tcell\tx_um\ty_um\torient"
foreach inst $spares {
    set box [$inst getBBox]
    puts $map [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $map
file rename -force $::env(SPARE_MAP).part $::env(SPARE_MAP)
puts "spare map: [llength $spares] cells"
