# ==============================================================
# top_spare_areas.tcl   spare cluster areas of the placed top
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

# --------------------------------------------------------------
# Slice row and channel-store row
# --------------------------------------------------------------

set slice_top  ""
set row_left   ""
set row_right  ""
set row_bottom ""
set row_top    ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "nbldpc_slice"} {
        set top [expr {double([$box yMax]) / $dbu}]
        if {$slice_top eq "" || $top > $slice_top} { set slice_top $top }
    } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        set left   [expr {double([$box xMin]) / $dbu}]
        set right  [expr {double([$box xMax]) / $dbu}]
        set bottom [expr {double([$box yMin]) / $dbu}]
        set top    [expr {double([$box yMax]) / $dbu}]
        if {$row_left eq "" || $left < $row_left}       { set row_left $left }
        if {$row_right eq "" || $right > $row_right}    { set row_right $right }
        if {$row_bottom eq "" || $bottom < $row_bottom} { set row_bottom $bottom }
        if {$row_top eq "" || $top > $row_top}          { set row_top $top }
    }
}
if {$slice_top eq "" || $row_left eq ""} {
    utl::error FLW 982 "The slices and the channel-store SRAMs must be placed before the spare clusters."
}

# --------------------------------------------------------------
# Core clock boxes
# --------------------------------------------------------------

# The boxes tile the north band outside the channel-store row: two lines
# below it, and one line west of it, east of it and above it. The
# channels between the slices are blocked and get none. A grid point in
# a keep-out, such as a pin strip, moves to the nearest free place.
set areas [list \
    [list $core_left $slice_top  $core_right $row_bottom 2] \
    [list $core_left $row_bottom $row_left   $core_top   1] \
    [list $row_right $row_bottom $core_right $core_top   1] \
    [list $row_left  $row_top    $row_right  $core_top   1]]

# Each box gets the fewest columns that keep every point of it within
# the grid reach of a grid point.
set reach $::env(TOP_SPARE_GRID_REACH)
set ::spare_areas {}
foreach area $areas {
    lassign $area x0 y0 x1 y1 lines
    set rise [expr {($y1 - $y0) / (2.0 * $lines)}]
    if {$rise <= 0 || $rise >= $reach} {
        utl::error FLW 983 [format "Spare box %.2f %.2f %.2f %.2f cannot hold %d lines within %.0f um." \
            $x0 $y0 $x1 $y1 $lines $reach]
    }
    set pitch [expr {2 * sqrt($reach * $reach - $rise * $rise)}]
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    lappend ::spare_areas [list $x0 $y0 $x1 $y1 $columns $lines $::env(SPARE_CLOCK_NET)]
}

# --------------------------------------------------------------
# Framer clock box
# --------------------------------------------------------------

# The framer clock reaches only the output unit and its reset
# synchronizer, so its clusters stand in one line across the box of the
# registers on that net.
set framer_clock $::env(TOP_SPARE_FRAMER_CLOCK)
set net [$block findNet $framer_clock]
if {$net eq "NULL"} {
    utl::error FLW 984 "Clock net $framer_clock not found."
}
set x0 ""
foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
if {$x0 eq ""} {
    utl::error FLW 985 "Clock net $framer_clock reaches no register."
}
lappend ::spare_areas [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                            $::env(TOP_SPARE_FRAMER_CLUSTERS) 1 $framer_clock]

foreach area $::spare_areas {
    utl::report [format "Spare box %8.2f %8.2f %8.2f %8.2f: %2d columns, %d lines on %s" {*}$area]
}

source [file join [file dirname [info script]] spare_cells.tcl]
