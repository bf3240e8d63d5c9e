# ==============================================================
# slice_outline.tcl   slice die and core from the final cell area
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Macro area
# --------------------------------------------------------------

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The core less the macros holds the final database's standard cells at
# the target utilization. The core is the die less the margin on each
# side, and the die's height is aspect times its width: solve
# aspect*w^2 - 2m(1+aspect)w + 4m^2 = A for the die width w.
set aspect    $::env(SLICE_ASPECT)
set margin    $::env(CORE_MARGIN)
set core_area [expr {$::env(SLICE_FINAL_AREA) / $::env(SLICE_UTILIZATION) + $macro_area}]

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

utl::report [format "Slice outline: die %.2f x %.2f um (aspect %.3f)" \
    $die_width $die_height [expr {$die_height / $die_width}]]
