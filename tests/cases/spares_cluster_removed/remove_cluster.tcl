# ==============================================================
# remove_cluster.tcl   final slice with one spare cluster removed
# ==============================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch.
foreach net [$block getNets] {
    if {[string match spare_05_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_05_* [$inst getName]]} { $inst setDoNotTouch 0 }
}

set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_05_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[string match spare_05_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {$removed == 0} { error "no cell of spare_05 in [file tail $::env(LAYOUT_DB)]" }
puts "removed $removed cells of spare_05"

write_db $::env(BAD_DB)
