# ==============================================================
# slice_spare_areas.tcl   spare grid from core and SRAMs
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Core and SRAM stack
# --------------------------------------------------------------

set core [$block getCoreArea]
set left   [expr {double([$core xMin]) / $dbu}]
set right  [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top    [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] [$inst getBBox]]
        set halo [$inst getHalo]
    }
}
if {[llength $srams] != 3} { error "expected three SRAMs, found [llength $srams]" }
lassign [lmap entry [lsort -index 0 $srams] {lindex $entry 1}] sram0 sram1 sram2

set stack_left  [expr {double([$sram0 xMin]) / $dbu}]
set stack_right [expr {double([$sram0 xMax]) / $dbu}]
set sram0_top   [expr {double([$sram0 yMax]) / $dbu}]
set sram1_foot  [expr {double([$sram1 yMin]) / $dbu}]
set sram2_top   [expr {double([$sram2 yMax]) / $dbu}]

# The channel grid lies between the capture bands of SRAM 2 and SRAM 1,
# 20 um deep outside their halos, and the strips beside the stack end
# at the top of SRAM 0, where the pipeline grid begins.
set halo_x [expr {double([$halo xMin]) / $dbu}]
set halo_y [expr {double([$halo yMin]) / $dbu}]
set band  20.0
set split $sram0_top

# --------------------------------------------------------------
# Grid boxes
# --------------------------------------------------------------

set ::env(SPARE_AREAS) [list \
    $left $split $right $top 5 5 \
    $left [expr {$sram2_top + $halo_y + $band}] $right [expr {$sram1_foot - $halo_y - $band}] 5 1 \
    $left $bottom [expr {$stack_left - $halo_x}] $split 1 3 \
    [expr {$stack_right + $halo_x}] $bottom $right $split 1 3]
puts "spare areas: $::env(SPARE_AREAS)"

source [file join [file dirname [info script]] spare_cells.tcl]
