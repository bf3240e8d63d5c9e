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

# SPARE_AREAS lists boxes in um with a column and row count each. Every
# grid point moves to the nearest free place.
set points {}
foreach {x0 y0 x1 y1 columns lines} $::env(SPARE_AREAS) {
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {round(($x0 + ($x1 - $x0) * ($i + 0.5) / $columns) * $dbu)}] \
                                 [expr {round(($y0 + ($y1 - $y0) * ($j + 0.5) / $lines) * $dbu)}]]
        }
    }
}

set places {}
foreach point $points {
    lassign $point x y
    set place [spare_place_near $x $y $rows $keepouts $cluster_width $cluster_height $row_height $site_width]
    if {$place eq ""} { error "no free place for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    lassign $place distance cx cy
    lappend places [list $cx $cy]
    lappend keepouts [list $cx $cy [expr {$cx + $cluster_width}] [expr {$cy + $cluster_height}]]
    puts [format "spare cluster %2d at %8.2f %8.2f, %6.1f um from its grid point" \
              [llength $places] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$distance / $dbu}]]
}

# --------------------------------------------------------------
# Clusters
# --------------------------------------------------------------

set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
if {$clock_net eq "NULL"} { error "clock net $::env(SPARE_CLOCK_NET) not found" }

set record [open $::env(SPARE_RECORD) w]
set number 0
foreach place $places {
    lassign $place cx cy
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
        if {[string match dff* $member]} {
            [$inst findITerm CLK] connect $clock_net
        } else {
            $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        puts $record [format "%s %s %d %d %s" [$inst getName] $cell [$box xMin] [$box yMin] [$inst getOrient]]
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
    incr number
}
close $record

global_connect
puts "spare clusters: $number, [expr {$number * [llength $::spare_members] / 4}] cells"
