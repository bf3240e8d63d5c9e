# ==============================================================
# slice_macros.tcl   edge-store SRAM placement in the slice
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]

# --------------------------------------------------------------
# Edge-store macros, bit slice 0 first
# --------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 3} {
    utl::error FLW 901 "Expected three edge-store SRAMs, found [llength $srams]."
}
lassign [lmap entry [lsort -index 0 $srams] {lindex $entry 1}] sram0 sram1 sram2

set master [$sram0 getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# --------------------------------------------------------------
# Stack from the south edge
# --------------------------------------------------------------

# The pins of these macros lie on their south edge in R0, so MX turns
# them north. SRAM 2 (MX) and SRAM 1 (R0) face each other across the
# channel that holds their capture and launch registers and the hold
# delay cells. SRAM 0 (MX) faces the pipeline above it.
set channel_height 80.0
set stack_gap      20.0

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set x [expr {$core_left + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]

proc row_above {y bottom pitch} {
    expr {$bottom + ceil(($y - $bottom) / $pitch - 1e-6) * $pitch}
}

set y2 $core_bottom
set y1 [row_above [expr {$y2 + $sram_height + $channel_height}] $core_bottom $row_height]
set y0 [row_above [expr {$y1 + $sram_height + $stack_gap}] $core_bottom $row_height]

foreach {inst y orientation} [list $sram2 $y2 MX $sram1 $y1 R0 $sram0 $y0 MX] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------
# Halos
# --------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [list $sram0 $sram1 $sram2] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# --------------------------------------------------------------
# Capture registers at the pins
# --------------------------------------------------------------

# The aged read access leaves under a nanosecond of the period, so the
# register that takes each data output is held to a band along the
# macro's pin edge instead of following its readers.
set band_depth 20.0
foreach inst [list $sram0 $sram1 $sram2] {
    set box [$inst getBBox]
    set halo [expr {round($halo_y * $dbu)}]
    set depth [expr {round($band_depth * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set band [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
    }
    set name "[string map {. _} [$inst getName]]_capture"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region $name]

    set captured 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                $group addInst [$load getInst]
                incr captured
            }
        }
    }
    utl::report "[$inst getName]: $captured capture registers held by its pin edge"
}

utl::report [format "Edge-store SRAMs at x %.2f um, y %.2f, %.2f and %.2f um; side gaps %.2f um" \
    $x $y0 $y1 $y2 [expr {($core_width - $sram_width) / 2}]]
