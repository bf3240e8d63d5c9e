# ==============================================================
# top_outline.tcl   top die and core from the slice row
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Slice abstract
# --------------------------------------------------------------

set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "nbldpc_slice" ? $inst : [continue]}
}]
if {[llength $slices] != 4} {
    utl::error FLW 941 "Expected four nbldpc_slice instances, found [llength $slices]."
}
set master [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set site [lindex [lmap lib [$db getLibs] {expr {[$lib findSite $::env(PLACE_SITE)] eq "NULL" ? [continue] : [$lib findSite $::env(PLACE_SITE)]}}] 0]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set aspect  $::env(TOP_ASPECT)
set margin  $::env(TOP_EDGE_MARGIN)
set channel $::env(TOP_SLICE_CHANNEL)

# The core is exactly as wide as the slice row, so the slices stand flush
# with its west, south and east edges. The height follows from the aspect
# ratio, and whatever the slices leave of it is the north band.
set core_width  [expr {ceil((4 * $slice_width + 3 * $channel) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($die_width / $aspect - 2 * $margin) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Top outline: die %.2f x %.2f um (aspect %.3f), slices %.2f x %.2f um, north band %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height \
    [expr {$core_height - $slice_height}]]
