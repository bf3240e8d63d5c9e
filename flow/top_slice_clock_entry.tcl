# ==============================================================
# top_slice_clock_entry.tcl   via stack room at slice clock pins
# ==============================================================

# A slice's clock pin lies on Metal2 at the slice's north edge, under
# the slice's obstruction on every layer above it. Left alone, the
# router reaches it from the trunk by a jog of a few um on Metal3 along
# the slice edge. Metal3 is blocked on either side of the pin's column
# in front of the edge, so that the router runs straight out of the pin
# on Metal2 and stacks up to the trunk in the pin's column.
proc slice_clock_entry_boxes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk_core]
        if {$pin eq "NULL"} continue
        set box [$pin getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        set edge [$box yMax]
        if {$edge != [[$inst getBBox] yMax]} {
            utl::error FLW 993 "The clock pin of [$inst getName] is not on its north edge."
        }
        set gap   [expr {round(0.8 * $dbu)}]
        set side  [expr {round(3.0 * $dbu)}]
        set depth [expr {round(2.0 * $dbu)}]
        lappend boxes [list Metal3 [expr {$x - $side}] $edge [expr {$x - $gap}] [expr {$edge + $depth}]]
        lappend boxes [list Metal3 [expr {$x + $gap}] $edge [expr {$x + $side}] [expr {$edge + $depth}]]
    }
    return $boxes
}

proc block_slice_clock_entries {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set count 0
    foreach box [slice_clock_entry_boxes] {
        lassign $box layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr count
    }
    utl::report "Slice clock entries: $count Metal3 blockages beside the pins"
}

# The blockages go once the trunks are routed, so that the final
# database carries none.
proc clear_slice_clock_entries {} {
    set block  [ord::get_db_block]
    set wanted [slice_clock_entry_boxes]
    set count  0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key in $wanted} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    utl::report "Slice clock entries: $count blockages removed"
}

# --------------------------------------------------------------
# Via stack at each slice clock pin
# --------------------------------------------------------------

# The router runs the pin's Metal2 straight out of the slice and stacks
# up to the trunk's Metal4 about 2 um in front of the edge. The stack
# is moved down the same column to the lowest point at which the wide
# Metal4 keeps the rule's spacing from the slice's obstruction, and is
# joined to the trunk by Metal4 at the rule's width. A move after which
# the router's check finds more violations is undone.
proc wire_items {net} {
    set ops [dict create]
    foreach name {PATH POINT TECH_VIA RECT RULE END_DECODE} {
        dict set ops [set ::odb::dbWireDecoder_$name] $name
    }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set rule NULL
    set last ""
    while {1} {
        set op [$decoder next]
        if {![dict exists $ops $op]} {
            utl::error FLW 994 "Unexpected wire item $op on [$net getName]."
        }
        switch [dict get $ops $op] {
            END_DECODE { break }
            PATH { set layer [$decoder getLayer]; set rule NULL; set last "" }
            RULE { set rule [$decoder getRule] }
            POINT {
                set point [$decoder getPoint]
                if {$last ne ""} { lappend items [list seg $layer $rule {*}$last {*}$point] }
                set last $point
            }
            TECH_VIA {
                set via [$decoder getTechVia]
                lappend items [list via $layer $rule $via {*}$last]
                set layer [$via getTopLayer]
                set rule NULL
            }
            RECT { lappend items [list rect $layer $rule {*}$last {*}[$decoder getRect]] }
        }
    }
    return $items
}

proc write_wire {net items} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        lassign $item kind layer rule
        if {$rule eq "NULL"} { $encoder newPath $layer ROUTED } else { $encoder newPath $layer ROUTED $rule }
        switch $kind {
            seg  { lassign $item - - - x1 y1 x2 y2; $encoder addPoint $x1 $y1; $encoder addPoint $x2 $y2 }
            via  { lassign $item - - - via x y; $encoder addPoint $x $y; $encoder addTechVia $via }
            rect { lassign $item - - - x y a b c d; $encoder addPoint $x $y; $encoder addRect $a $b $c $d }
        }
    }
    $encoder end
}

# The violation lines of a router report
proc violation_lines {report} {
    set stream [open $report]
    set lines [lsearch -all -inline [split [read $stream] \n] {violation type:*}]
    close $stream
    return $lines
}

proc land_slice_clock_entries {report_dir} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set metal4 [$tech findLayer Metal4]
    set moved 0
    set kept {}
    set baseline [llength [violation_lines [count_route_violations $report_dir/slice_clock_entry_before.drc]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk_core]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net  [$pin getNet]
        set rule [[$net getNonDefaultRule] getLayerRule $metal4]
        set box  [$pin getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        set edge [$box yMax]
        set low  [expr {$edge + [$rule getWidth] / 2 + [$rule getSpacing]}]
        set low  [expr {int(ceil($low / 5.0)) * 5}]

        # The lowest via that leaves Metal2 in the pin's column
        set items [wire_items $net]
        set stack ""
        foreach item $items {
            lassign $item kind layer - via vx vy
            if {$kind eq "via" && $vx == $x && $vy > $edge && [[$via getBottomLayer] getName] eq "Metal2"
                    && ($stack eq "" || $vy < $stack)} {
                set stack $vy
            }
        }
        if {$stack eq "" || $stack <= $low} continue

        # Metal2, Metal3 and their vias move down, and a Metal4 piece at
        # the rule's width joins the moved stack to the trunk above.
        set new {}
        foreach item $items {
            lassign $item kind layer
            set lower [expr {[$layer getName] in {Metal2 Metal3}}]
            switch $kind {
                seg {
                    lassign $item - - - x1 y1 x2 y2
                    if {$lower && $x1 == $x && $x2 == $x} {
                        if {$y1 == $stack} { lset item 4 $low }
                        if {$y2 == $stack} { lset item 6 $low }
                    }
                }
                via {
                    lassign $item - - - - vx vy
                    if {$lower && $vx == $x && $vy == $stack} { lset item 5 $low }
                }
                rect {
                    lassign $item - - - rx ry
                    if {$lower && $rx == $x && $ry == $stack} { lset item 4 $low }
                }
            }
            lappend new $item
        }
        lappend new [list seg $metal4 $rule $x $low $x $stack]
        write_wire $net $new
        set lines [violation_lines [count_route_violations $report_dir/slice_clock_entry_[$inst getName].drc]]
        if {[llength $lines] > $baseline} {
            write_wire $net $items
            lappend kept $name
            continue
        }
        incr moved
    }
    utl::report "Slice clock entries: $moved via stacks moved down to their pins, [llength $kept] kept as routed ($kept)"
}
