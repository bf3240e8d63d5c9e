# ==============================================================
# top_stage_region.tcl   input staging flops under the channel store
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The staging flops take their data from the pin row but drive the read
# multiplexer at the channel store's south pin edge. The store covers
# both vertical routing layers, and the placer's wire estimate does not
# see that, so flops left north of it drove detours of over 1 mm through
# the gaps or around the row ends. They are held in a band just south
# of the store, and the single pin-row net of each bit crosses it
# instead of the four staged ones.
set band_depth 40.0

# --------------------------------------------------------------
# Channel-store row
# --------------------------------------------------------------

set row_left   ""
set row_right  ""
set row_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set left   [expr {double([$box xMin]) / $dbu}]
    set right  [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])) / $dbu}]
    if {$row_left eq "" || $left < $row_left}       { set row_left $left }
    if {$row_right eq "" || $right > $row_right}    { set row_right $right }
    if {$row_bottom eq "" || $bottom < $row_bottom} { set row_bottom $bottom }
}
if {$row_left eq ""} {
    utl::error FLW 971 "No channel-store SRAM is placed, so the staging band has no place."
}

# --------------------------------------------------------------
# Staging flops
# --------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^u_input\.gen_stage\\?\[\d+\\?\]\.data\\?\[\d+\\?\]} [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    lappend flops $inst
}
if {![llength $flops]} {
    utl::error FLW 972 "No staging flop u_input.gen_stage\[*\].data\[*\] is in the design."
}

set region [odb::dbRegion_create $block input_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($row_left * $dbu)}] [expr {round(($row_bottom - $band_depth) * $dbu)}] \
    [expr {round($row_right * $dbu)}] [expr {round($row_bottom * $dbu)}]
foreach inst $flops {
    $region addInst $inst
}

utl::report [format "Region input_stage: %d staging flops in %.0f..%.0f x %.0f..%.0f um" \
    [llength $flops] $row_left $row_right [expr {$row_bottom - $band_depth}] $row_bottom]
