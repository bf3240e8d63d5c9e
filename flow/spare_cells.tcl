# ==============================================================
# spare_cells.tcl   spare cell clusters on a regular grid
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db]

source [file join [file dirname [info script]] spare_members.tcl]
set tie_outputs $::spare_tie_outputs

# One site is left free between neighbours for pin access.
set site_row   [lindex [$block getRows] 0]
set site_width [[$site_row getSite] getWidth]
set row_height [[$site_row getSite] getHeight]
set row_widths {0 0 0}
foreach {member cell row inputs} $::spare_members {
    set master [$tech findMaster $cell]
    if {$master eq "NULL"} { error "spare cell $cell not in the library" }
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth] + $site_width}]
}
set cluster_width  [expr {max([lindex $row_widths 0], [lindex $row_widths 1], [lindex $row_widths 2]) + $site_width}]
set cluster_height [expr {3 * $row_height}]

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

# Macros with their halos, every placement blockage and every region
# stay clear, and so do fixed cells.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set halo [expr {round(10 * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_box_clear {x0 y0 x1 y1 keepouts} {
    foreach box $keepouts {
        lassign $box a b c d
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { return 0 }
    }
    return 1
}

# --------------------------------------------------------------
# Rows by height
# --------------------------------------------------------------

# Rows beside a macro come in pieces, so each height keeps a list.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_row_span {rows y x0 x1} {
    if {![dict exists $rows $y]} { return "" }
    foreach piece [dict get $rows $y] {
        if {[lindex $piece 0] <= $x0 && [lindex $piece 1] >= $x1} { return $piece }
    }
    return ""
}

# A cluster stands on three rows that follow each other, and a place is
# any site-aligned position where all three are free.
proc spare_place_near {x y rows keepouts width height row_height site} {
    set heights {}
    foreach y0 [dict keys $rows] {
        if {![dict exists $rows [expr {$y0 + $row_height}]] || ![dict exists $rows [expr {$y0 + 2 * $row_height}]]} continue
        lappend heights [list [expr {abs($y0 + $height / 2 - $y)}] $y0]
    }
    set best ""
    foreach entry [lsort -real -index 0 $heights] {
        lassign $entry dy y0
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set origin [lindex [lindex [dict get $rows $y0] 0] 0]
        set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        for {set step 0} {$best eq "" || $step * $site < [lindex $best 0]} {incr step} {
            if {$step * $site > 2000000} break
            foreach sign {1 -1} {
                set cx [expr {$start + $sign * $step * $site}]
                set distance [expr {hypot($cx + $width / 2 - $x, $dy)}]
                if {$best ne "" && $distance >= [lindex $best 0]} continue
                set inside 1
                foreach k {0 1 2} {
                    if {[spare_row_span $rows [expr {$y0 + $k * $row_height}] [expr {$cx - $site}] [expr {$cx + $width + $site}]] eq ""} {
                        set inside 0
                        break
                    }
                }
                if {!$inside} continue
                if {[spare_box_clear $cx $y0 [expr {$cx + $width}] [expr {$y0 + $height}] $keepouts]} {
                    set best [list $distance $cx $y0]
                }
            }
        }
    }
    return $best
}

# --------------------------------------------------------------
# Grid positions
# --------------------------------------------------------------

# Each area is a box in um with a column and row count and the clock of
# its flops. A level that draws its own areas sets ::spare_areas before
# it sources this file; otherwise SPARE_AREAS lists the boxes, all on
# SPARE_CLOCK_NET. Every grid point moves to the nearest free place.
if {![info exists ::spare_areas]} {
    set ::spare_areas [lmap {x0 y0 x1 y1 columns lines} $::env(SPARE_AREAS) {
        list $x0 $y0 $x1 $y1 $columns $lines $::env(SPARE_CLOCK_NET)
    }]
}

set points {}
foreach area $::spare_areas {
    lassign $area x0 y0 x1 y1 columns lines clock
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {round(($x0 + ($x1 - $x0) * ($i + 0.5) / $columns) * $dbu)}] \
                                 [expr {round(($y0 + ($y1 - $y0) * ($j + 0.5) / $lines) * $dbu)}] $clock]
        }
    }
}

set places {}
foreach point $points {
    lassign $point x y clock
    set place [spare_place_near $x $y $rows $keepouts $cluster_width $cluster_height $row_height $site_width]
    if {$place eq ""} { error "no free place for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    lassign $place distance cx cy
    lappend places [list $cx $cy $clock]
    lappend keepouts [list $cx $cy [expr {$cx + $cluster_width}] [expr {$cy + $cluster_height}]]
    puts [format "spare cluster %2d at %8.2f %8.2f, %6.1f um from its grid point, on %s" \
              [llength $places] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$distance / $dbu}] $clock]
}

# --------------------------------------------------------------
# Clusters
# --------------------------------------------------------------

# The flops join their clock's net ahead of the tree build, so that the
# tree drives them as it does the design's registers. The placement
# record names the clock of each flop.
set clock_nets [dict create]
foreach place $places {
    set clock [lindex $place 2]
    if {[dict exists $clock_nets $clock]} continue
    set net [$block findNet $clock]
    if {$net eq "NULL"} { error "clock net $clock not found" }
    dict set clock_nets $clock $net
}

set record [open $::env(SPARE_RECORD) w]
set number 0
set clusters_by_clock [dict create]
foreach place $places {
    lassign $place cx cy clock
    dict incr clusters_by_clock $clock
    set prefix [format "spare_%02d" $number]
    set cursor [list [expr {$cx + $site_width}] [expr {$cx + $site_width}] [expr {$cx + $site_width}]]
    set ties [dict create]

    foreach {member cell row inputs} $::spare_members {
        set master [$tech findMaster $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$member]
        set ry [expr {$cy + $row * $row_height}]
        set orient [lindex [spare_row_span $rows $ry $cx [expr {$cx + $cluster_width}]] 2]
        $inst setOrient $orient
        $inst setLocation [lindex $cursor $row] $ry
        set box [$inst getBBox]
        $inst setLocation [expr {2 * [lindex $cursor $row] - [$box xMin]}] [expr {2 * $ry - [$box yMin]}]
        $inst setPlacementStatus FIRM
        lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth] + $site_width}]

        if {[dict exists $tie_outputs $cell]} {
            set net [odb::dbNet_create $block ${prefix}_tie_$member]
            [$inst findITerm [dict get $tie_outputs $cell]] connect $net
            dict set ties $member $net
        }
    }

    foreach {member cell row inputs} $::spare_members {
        set inst [$block findInst ${prefix}_$member]
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect [dict get $ties $tie]
        }
        set box [$inst getBBox]
        set line [format "%s %s %d %d %s" [$inst getName] $cell [$box xMin] [$box yMin] [$inst getOrient]]
        if {[string match dff* $member]} {
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            append line " $clock"
        } else {
            $inst setDoNotTouch 1
        }
        puts $record $line
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
    incr number
}
close $record

global_connect
puts "spare clusters: $number, [expr {$number * [llength $::spare_members] / 4}] cells,\
    [join [lmap {clock count} $clusters_by_clock {format "%d on %s" $count $clock}] {, }]"
