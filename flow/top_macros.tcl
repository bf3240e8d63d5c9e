# ==============================================================
# top_macros.tcl   slice row, channel store and channel keep-outs
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set site_width  0.48
set row_height  3.78

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value pitch origin} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# --------------------------------------------------------------
# Slices along the south edge
# --------------------------------------------------------------

# u_slice0 stands at the west edge and u_slice3 at the east edge, in R0
# so that their ports face the north band. The step between them is a
# whole number of sites, so that every slice's pins land on the Metal2
# tracks.
set slices [instances_of $block nbldpc_slice]
if {[llength $slices] != 4} {
    utl::error FLW 942 "Expected four nbldpc_slice instances, found [llength $slices]."
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
set step [expr {floor(($core_right - $core_left - $slice_width) / 3 / $site_width) * $site_width}]

set index 0
set slice_boxes {}
foreach inst $slices {
    set x [expr {round(($core_left + $index * $step) * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend slice_boxes [list $x [expr {$x + $slice_width}]]
    incr index
}
set slice_top [expr {$core_bottom + $slice_height}]

# --------------------------------------------------------------
# Channel keep-outs
# --------------------------------------------------------------

# The channels between the slices carry only the top's grid and wires,
# so placement is blocked in them up to the slices' north edge.
set channels {}
for {set index 0} {$index < 3} {incr index} {
    set left  [lindex $slice_boxes $index 1]
    set right [lindex $slice_boxes [expr {$index + 1}] 0]
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($slice_top * $dbu)}]
    lappend channels [format %.2f [expr {$right - $left}]]
}

# --------------------------------------------------------------
# Channel-store row
# --------------------------------------------------------------

# The four macros stand in one row centred on the die, below the pin
# row, in R0 so that their pin edges face south toward the variable-node
# unit.
set srams [instances_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $srams] != 4} {
    utl::error FLW 943 "Expected four channel-store SRAMs, found [llength $srams]."
}
lassign [size_of [lindex $srams 0]] sram_width sram_height
set sram_gap [expr {double($::env(TOP_SRAM_GAP))}]
set row_width [expr {4 * $sram_width + 3 * $sram_gap}]
set x [snap [expr {($core_left + $core_right - $row_width) / 2}] $site_width 0.0]
set y [snap [expr {$core_top - $::env(TOP_PIN_ROW) - $sram_height}] $row_height $core_bottom]

set sram_xs {}
foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend sram_xs [format %.2f $x]
    set x [snap [expr {$x + $sram_width + $sram_gap}] $site_width 0.0]
}

# --------------------------------------------------------------
# Halos
# --------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $slices $srams] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

utl::report [format "Slices at x %s um, channels %s um; channel store at y %.2f um, x %s um; band %.2f um above the slices" \
    [join [lmap box $slice_boxes {format %.2f [lindex $box 0]}] ", "] [join $channels ", "] $y [join $sram_xs ", "] \
    [expr {$core_top - $slice_top}]]
