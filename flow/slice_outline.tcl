# ==============================================================
# slice_outline.tcl   slice die and core from the netlist area
# ==============================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Cell and macro area
# --------------------------------------------------------------

# Flip-flops are counted at the size of their scan twins, which are
# swapped in right after the floorplan. Port buffers and the repairs of
# placement add the growth factor of the settings.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
        set twin [$db findMaster [dict get $::scan_twins $name]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set aspect      $::env(SLICE_ASPECT)
set utilization $::env(SLICE_UTILIZATION)
set growth      $::env(SLICE_PLACE_GROWTH)
set margin      $::env(CORE_MARGIN)
set core_area   [expr {$cell_area * $growth / $utilization + $macro_area}]

# Die height is aspect times die width, and the core is the die less
# the margin on each side: solve aspect*w^2 - 2m(1+aspect)w + 4m^2 = A.
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_width  [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Slice outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (aspect %.3f)" \
    $cell_area $macro_area $die_width $die_height [expr {$die_height / $die_width}]]
