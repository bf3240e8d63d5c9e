# ==============================================================
# clock_landing.tcl   clock trunks landed on their pins at full width
# ==============================================================

# The router narrows a trunk with a non-default rule to minimum width
# within about 1 um of each pin, and reaches buffer inputs by short
# jogs on the layers below the rule's. This step redraws those pieces:
# tapers and patches on the rule's layers get the rule's width, and
# each jog becomes a via stack over the pin's own via with the wire
# carried at full width on the first layer above it. Nets that the new
# metal then touches are routed again around it, and a trunk that still
# collides with another trunk keeps the router's own wire.

# --------------------------------------------------------------
# Wire items
# --------------------------------------------------------------

# A wire is handled as a list of items: {seg LAYER RULE X1 Y1 X2 Y2},
# {via LAYER RULE VIA X Y} and {rect LAYER RULE X Y DX1 DY1 DX2 DY2}.

# The decoder's operations by name
set ::wire_ops [dict create]
foreach name {PATH POINT TECH_VIA RECT RULE END_DECODE} {
  dict set ::wire_ops [set ::odb::dbWireDecoder_$name] $name
}

proc decode {net} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""; set rule NULL; set last ""
  while {1} {
    set op [$decoder next]
    if {![dict exists $::wire_ops $op]} { error "unexpected wire op $op on [$net getName]" }
    switch [dict get $::wire_ops $op] {
      END_DECODE { break }
      PATH { set layer [$decoder getLayer]; set rule NULL; set last "" }
      RULE { set rule [$decoder getRule] }
      POINT {
        set pt [$decoder getPoint]
        if {$last ne ""} { lappend items [list seg $layer $rule {*}$last {*}$pt] }
        set last $pt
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

proc encode {net items} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    lassign $item kind layer rule
    if {$rule eq "NULL"} { $encoder newPath $layer ROUTED } else { $encoder newPath $layer ROUTED $rule }
    switch $kind {
      seg { lassign $item - - - x1 y1 x2 y2; $encoder addPoint $x1 $y1; $encoder addPoint $x2 $y2 }
      via { lassign $item - - - via x y; $encoder addPoint $x $y; $encoder addTechVia $via }
      rect { lassign $item - - - x y a b c d; $encoder addPoint $x $y; $encoder addRect $a $b $c $d }
    }
  }
  $encoder end
}

proc snap {value} { return [expr {int(floor($value / 5.0)) * 5}] }

# box of a via's metal on one layer, relative to its origin
proc via_box {via layer} {
  set box {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne $layer} continue
    set b [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$box eq {}} { set box $b } else {
      set box [list [expr {min([lindex $box 0], [lindex $b 0])}] [expr {min([lindex $box 1], [lindex $b 1])}] \
                    [expr {max([lindex $box 2], [lindex $b 2])}] [expr {max([lindex $box 3], [lindex $b 3])}]]
    }
  }
  return $box
}

# collinear pieces of one layer and rule become one segment
proc merge_segments {items} {
  set groups [dict create]
  set rest {}
  foreach item $items {
    if {[lindex $item 0] ne "seg"} { lappend rest $item; continue }
    lassign $item - layer rule x1 y1 x2 y2
    if {$x1 == $x2 && $y1 == $y2} continue
    if {$y1 == $y2} {
      dict lappend groups [list $layer $rule h $y1] [list [expr {min($x1,$x2)}] [expr {max($x1,$x2)}]]
    } elseif {$x1 == $x2} {
      dict lappend groups [list $layer $rule v $x1] [list [expr {min($y1,$y2)}] [expr {max($y1,$y2)}]]
    } else {
      lappend rest $item
    }
  }
  set out {}
  dict for {key spans} $groups {
    lassign $key layer rule direction at
    set spans [lsort -integer -index 0 $spans]
    set merged {}
    foreach span $spans {
      if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span low high
      if {$direction eq "h"} {
        lappend out [list seg $layer $rule $low $at $high $at]
      } else {
        lappend out [list seg $layer $rule $at $low $at $high]
      }
    }
  }
  return [concat $out $rest]
}

# a wire end left at a via that moved is cut back to the nearest joint
proc trim_ends {items ends} {
  set joints {}
  foreach item $items {
    lassign $item kind layer
    if {$kind eq "via"} {
      lappend joints [list [[lindex $item 3] getBottomLayer] [lindex $item 4] [lindex $item 5]]
      lappend joints [list [[lindex $item 3] getTopLayer] [lindex $item 4] [lindex $item 5]]
    }
  }
  set out {}
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $items $i]
    if {[lindex $item 0] ne "seg"} { lappend out $item; continue }
    lassign $item - layer rule x1 y1 x2 y2
    foreach end {1 2} {
      set ex [set x$end]; set ey [set y$end]
      if {"$ex $ey" ni $ends} continue
      if {[list $layer $ex $ey] in $joints} continue
      # points on this segment where something else of the layer joins
      set stops {}
      foreach joint $joints {
        lassign $joint l jx jy
        if {$l eq $layer} { lappend stops [list $jx $jy] }
      }
      set joined 0
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i} continue
        set other [lindex $items $j]
        if {[lindex $other 0] ni {seg rect} || [lindex $other 1] ne $layer} continue
        if {[lindex $other 0] eq "rect"} {
          lassign $other - - - ox oy a b c d
          if {$ex >= $ox + $a && $ex <= $ox + $c && $ey >= $oy + $b && $ey <= $oy + $d} { set joined 1 }
          continue
        }
        lassign $other - - - ox1 oy1 ox2 oy2
        if {$ex >= min($ox1,$ox2) && $ex <= max($ox1,$ox2) && $ey >= min($oy1,$oy2) && $ey <= max($oy1,$oy2)} { set joined 1 }
        lappend stops [list $ox1 $oy1] [list $ox2 $oy2]
        if {$ox1 == $ox2 && $y1 == $y2} { lappend stops [list $ox1 $y1] }
        if {$oy1 == $oy2 && $x1 == $x2} { lappend stops [list $x1 $oy1] }
      }
      if {$joined} continue
      set best ""
      set best_distance ""
      set fx [expr {$end == 1 ? $x2 : $x1}]; set fy [expr {$end == 1 ? $y2 : $y1}]
      foreach stop $stops {
        lassign $stop sx sy
        if {$sx < min($ex,$fx) || $sx > max($ex,$fx) || $sy < min($ey,$fy) || $sy > max($ey,$fy)} continue
        if {!($x1 == $x2 && $sx == $x1) && !($y1 == $y2 && $sy == $y1)} continue
        set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
        if {$distance == 0} { set best ""; break }
        if {$best eq "" || $distance < $best_distance} { set best $stop; set best_distance $distance }
      }
      if {$best ne ""} {
        lassign $best x$end y$end
      }
    }
    lappend out [list seg $layer $rule $x1 $y1 $x2 $y2]
  }
  return $out
}

# A patch whose point no longer lies on the net's wire or vias of its
# layer is left over from a moved piece, and is dropped.
proc drop_loose_patches {items} {
  set out {}
  foreach item $items {
    if {[lindex $item 0] ne "rect"} { lappend out $item; continue }
    lassign $item - layer - x y
    set attached 0
    foreach other $items {
      lassign $other kind l
      if {$kind eq "seg" && $l eq $layer} {
        lassign $other - - - x1 y1 x2 y2
        if {$x >= min($x1,$x2) && $x <= max($x1,$x2) && $y >= min($y1,$y2) && $y <= max($y1,$y2)} { set attached 1; break }
      } elseif {$kind eq "via" && [lindex $other 4] == $x && [lindex $other 5] == $y
                && ([[lindex $other 3] getBottomLayer] eq $layer || [[lindex $other 3] getTopLayer] eq $layer)} {
        set attached 1
        break
      }
    }
    if {$attached} { lappend out $item }
  }
  return $out
}

proc land_net {net allowed} {
  set ndr [$net getNonDefaultRule]
  set items [decode $net]
  set tech [[ord::get_db] getTech]
  set first_allowed [[$tech findLayer [lindex $allowed 0]] getRoutingLevel]
  set stats [dict create widened 0 patches 0 jogs 0 unresolved 0]
  set moved {}
  for {set level 1} {$level < $first_allowed} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$level == 1} continue
    set lower [$tech findRoutingLayer [expr {$level - 1}]]
    set upper [$tech findRoutingLayer [expr {$level + 1}]]
    # components of segments on this layer
    set parent [dict create]
    proc find {p key} { upvar $p parent; while {[dict get $parent $key] ne $key} { set key [dict get $parent $key] }; return $key }
    foreach item $items {
      if {[lindex $item 0] ne "seg" || [lindex $item 1] ne $layer} continue
      lassign $item - - - x1 y1 x2 y2
      foreach key [list "$x1 $y1" "$x2 $y2"] { if {![dict exists $parent $key]} { dict set parent $key $key } }
      set r1 [find parent "$x1 $y1"]; set r2 [find parent "$x2 $y2"]
      if {$r1 ne $r2} { dict set parent $r1 $r2 }
    }
    set comps [dict create]
    dict for {key -} $parent { dict lappend comps [find parent $key] $key }
    dict for {root nodes} $comps {
      set downs {}; set ups {}
      foreach node $nodes {
        lassign $node x y
        set i 0
        foreach item $items {
          if {[lindex $item 0] eq "via" && [lindex $item 4] == $x && [lindex $item 5] == $y} {
            set bottom [[lindex $item 3] getBottomLayer]
            if {$bottom eq $lower} { lappend downs $i } elseif {$bottom eq $layer} { lappend ups $i }
          }
          incr i
        }
      }
      # A hop between two wires of the layer above is carried up there.
      if {![llength $downs] && [llength $ups] >= 2} {
        set up_items [lmap up $ups {lindex $items $up}]
        set kept {}
        foreach item $items {
          lassign $item kind l
          if {$kind in {seg rect} && $l eq $layer && "[lindex $item 3] [lindex $item 4]" in $nodes} continue
          if {$item in $up_items} continue
          lappend kept $item
        }
        set uprule [expr {[$upper getName] in $allowed ? [$ndr getLayerRule $upper] : "NULL"}]
        lassign [lrange [lindex $up_items 0] 4 5] ax ay
        foreach item [lrange $up_items 1 end] {
          lassign [lrange $item 4 5] bx by
          if {$ax == $bx || $ay == $by} {
            lappend kept [list seg $upper $uprule $ax $ay $bx $by]
          } else {
            lappend kept [list seg $upper $uprule $ax $ay $ax $by]
            lappend kept [list seg $upper $uprule $ax $by $bx $by]
          }
        }
        set items $kept
        dict incr stats jogs
        continue
      }
      if {[llength $downs] != 1 || [llength $ups] < 1} {
        dict incr stats unresolved
        if {[llength $downs] >= 2} { joined_pins $net $nodes }
        continue
      }
      set down_item [lindex $items [lindex $downs 0]]
      set up_item [lindex $items [lindex $ups 0]]
      set up_items [lmap up $ups {lindex $items $up}]
      lassign [lrange $down_item 4 5] ax ay
      set uprule [expr {[$upper getName] in $allowed ? [$ndr getLayerRule $upper] : "NULL"}]
      # stack the up via on the pin's via, with a patch for the area rule
      set box1 [via_box [lindex $down_item 3] $layer]
      set box2 [via_box [lindex $up_item 3] $layer]
      lassign $box1 a b c d
      lassign $box2 e f g h
      set a [expr {min($a,$e)}]; set b [expr {min($b,$f)}]; set c [expr {max($c,$g)}]; set d [expr {max($d,$h)}]
      set need [$layer getArea]
      if {$need < 100} { set need [expr {$need * 1e6}] }
      # The patch lies along the jog, where the router found room.
      lassign [lrange $up_item 4 5] bx by
      if {$ax == $bx && $ay != $by} {
        set along VERTICAL
      } elseif {$ay == $by && $ax != $bx} {
        set along HORIZONTAL
      } else {
        set along [$layer getDirection]
      }
      if {($c - $a) * ($d - $b) < $need} {
        if {$along eq "VERTICAL"} {
          set grow [snap [expr {ceil(($need / ($c - $a) - ($d - $b)) / 2.0) + 5}]]
          set b [expr {$b - $grow}]; set d [expr {$d + $grow}]
        } else {
          set grow [snap [expr {ceil(($need / ($d - $b) - ($c - $a)) / 2.0) + 5}]]
          set a [expr {$a - $grow}]; set c [expr {$c + $grow}]
        }
      }
      set kept {}
      foreach item $items {
        lassign $item kind l
        if {$kind in {seg rect} && $l eq $layer} {
          set px [lindex $item 3]; set py [lindex $item 4]
          if {"$px $py" in $nodes} continue
        }
        if {$item in $up_items} continue
        lappend kept $item
      }
      lappend kept [list rect $layer NULL $ax $ay $a $b $c $d]
      lappend kept [list via $layer NULL [lindex $up_item 3] $ax $ay]
      foreach item $up_items {
        lassign [lrange $item 4 5] bx by
        if {$ax == $bx || $ay == $by} {
          lappend kept [list seg $upper $uprule $ax $ay $bx $by]
        } else {
          lappend kept [list seg $upper $uprule $ax $ay $ax $by]
          lappend kept [list seg $upper $uprule $ax $by $bx $by]
        }
        lappend moved "$bx $by"
      }
      set items $kept
      dict incr stats jogs
    }
  }
  set out {}
  foreach item $items {
    lassign $item kind layer rule
    set lname [$layer getName]
    if {$lname in $allowed} {
      if {$kind eq "seg" && $rule eq "NULL"} {
        lset item 2 [$ndr getLayerRule $layer]
        dict incr stats widened
      } elseif {$kind eq "rect"} {
        lassign $item - - - x y a b c d
        set want [expr {2 * [$layer getWidth]}]
        if {$c - $a < $want} { set a [snap [expr {($a + $c - $want) / 2.0}]]; set c [expr {$a + $want}]; dict incr stats patches }
        if {$d - $b < $want} { set b [snap [expr {($b + $d - $want) / 2.0}]]; set d [expr {$b + $want}]; dict incr stats patches }
        set item [list rect $layer $rule $x $y $a $b $c $d]
      }
    }
    lappend out $item
  }
  set items [clear_macros [merge_segments [trim_ends [merge_segments $out] $moved]]]
  encode $net [drop_loose_patches [merge_segments $items]]
  return $stats
}

# A wire at the rule's width that passes a macro closer than the rule's
# spacing moves away from it, where no via sits at its ends, and the
# wires that meet its ends follow. The router draws such a wire at
# minimum width along a macro's edge.
proc clear_macros {items} {
  if {![info exists ::landing_macros]} {
    set ::landing_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::landing_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set moves {}
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] kind layer rule x1 y1 x2 y2
    if {$kind ne "seg" || $rule eq "NULL"} continue
    set half [expr {[$rule getWidth] / 2}]
    set space [expr {max([$rule getSpacing], [$layer getSpacing])}]
    set shift 0
    foreach macro $::landing_macros {
      lassign $macro xa ya xb yb
      if {$y1 == $y2} {
        if {$xb <= min($x1,$x2) - $half - $space || $xa >= max($x1,$x2) + $half + $space} continue
        if {$y1 >= $yb && $y1 - $half - $yb < $space} {
          set shift [snap [expr {$space - ($y1 - $half - $yb) + 4}]]
        } elseif {$y1 <= $ya && $ya - $y1 - $half < $space} {
          set shift [expr {-[snap [expr {$space - ($ya - $y1 - $half) + 4}]]}]
        }
      } elseif {$x1 == $x2} {
        if {$yb <= min($y1,$y2) - $half - $space || $ya >= max($y1,$y2) + $half + $space} continue
        if {$x1 >= $xb && $x1 - $half - $xb < $space} {
          set shift [snap [expr {$space - ($x1 - $half - $xb) + 4}]]
        } elseif {$x1 <= $xa && $xa - $x1 - $half < $space} {
          set shift [expr {-[snap [expr {$space - ($xa - $x1 - $half) + 4}]]}]
        }
      }
      if {$shift} break
    }
    if {!$shift} continue
    set blocked 0
    foreach other $items {
      if {[lindex $other 0] eq "via" && ("[lrange $other 4 5]" eq "$x1 $y1" || "[lrange $other 4 5]" eq "$x2 $y2")} {
        set via [lindex $other 3]
        if {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer} { set blocked 1; break }
      }
    }
    if {$blocked} continue
    if {$y1 == $y2} {
      set moved [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
    } else {
      set moved [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    }
    lset items $i [list seg $layer $rule {*}$moved]
    lappend moves $i $layer "$x1 $y1" [lrange $moved 0 1] "$x2 $y2" [lrange $moved 2 3]
  }
  foreach {index layer from1 to1 from2 to2} $moves {
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $index} continue
      set other [lindex $items $j]
      if {[lindex $other 0] ne "seg" || [lindex $other 1] ne $layer} continue
      foreach end {0 1} {
        set point [lrange $other [expr {3 + 2 * $end}] [expr {4 + 2 * $end}]]
        foreach {from to} [list $from1 $to1 $from2 $to2] {
          if {$point eq $from} { set other [lreplace $other [expr {3 + 2 * $end}] [expr {4 + 2 * $end}] {*}$to] }
        }
      }
      lset items $j $other
    }
  }
  return $items
}

# --------------------------------------------------------------
# Router violations
# --------------------------------------------------------------

# Each violation as {type nets box layer macro}, the box in microns and
# macro 1 where a macro or its obstruction is the other side.
proc read_violations {file} {
    set records {}
    set names {}
    set macro 0
    set block [ord::get_db_block]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line - type]} {
            set names {}
            set macro 0
        } elseif {[regexp {srcs:(.*)} $line - sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source - name]} {
                    lappend names [string map {\\ {}} $name]
                } elseif {$source eq "obstruction:"} {
                    set macro 1
                } elseif {[regexp {^inst:(.*)$} $source - name]} {
                    set inst [$block findInst [string map {\\ {}} $name]]
                    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro 1 }
                }
            }
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)(?: on Layer (\S+))?} \
                       $line - x0 y0 x1 y1 layer]} {
            lappend records [list $type $names [list $x0 $y0 $x1 $y1] $layer $macro]
        }
    }
    close $channel
    return $records
}

# Whether one of the net's pins lies within 0.5 um of a fault box.
proc pin_at_fault {name box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    foreach iterm [[$block findNet $name] getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMin] - $dbu / 2 <= $x1 * $dbu && [$pin xMax] + $dbu / 2 >= $x0 * $dbu
                && [$pin yMin] - $dbu / 2 <= $y1 * $dbu && [$pin yMax] + $dbu / 2 >= $y0 * $dbu} {
            return 1
        }
    }
    return 0
}

# The cell at a fault between two trunks that takes one at an input pin
# and drives the other, if there is one.
proc pair_driver {names box} {
    if {[llength $names] != 2} {
        return ""
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    foreach {upper lower} [list {*}$names [lindex $names 1] [lindex $names 0]] {
        foreach iterm [[$block findNet $upper] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [$iterm getBBox]
            if {[$pin xMin] - $dbu > $x1 * $dbu || [$pin xMax] + $dbu < $x0 * $dbu
                    || [$pin yMin] - $dbu > $y1 * $dbu || [$pin yMax] + $dbu < $y0 * $dbu} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] eq $lower} {
                    return $inst
                }
            }
        }
    }
    return ""
}

# Mirrors a cell about its vertical axis within its own outline.
proc mirror_in_place {inst} {
    set flip [dict create R0 MY MY R0 MX R180 R180 MX]
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setOrient [dict get $flip [$inst getOrient]]
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    utl::report "Clock landing: [$inst getName] mirrored to [$inst getOrient]"
}

# --------------------------------------------------------------
# Clock cells moved to free landings
# --------------------------------------------------------------

# The clock cell, not a macro, with a pin of one of the named trunks
# within 0.5 um of a fault box, if there is one.
proc clock_cell_at_fault {names box trunk_names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    foreach name $names {
        if {$name ni $trunk_names} continue
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] - $dbu / 2 <= $x1 * $dbu && [$pin xMax] + $dbu / 2 >= $x0 * $dbu
                    && [$pin yMin] - $dbu / 2 <= $y1 * $dbu && [$pin yMax] + $dbu / 2 >= $y0 * $dbu} {
                return $inst
            }
        }
    }
    return ""
}

# Two pins that the router joined below the rule's layers, as between
# abutting clock cells, leave no room for a landing on each. The load
# cells at such a joint are noted, so that they can be moved apart.
proc joined_pins {net nodes} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [$iterm getBBox]
        foreach node $nodes {
            lassign $node x y
            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                set name [[$iterm getInst] getName]
                if {$name ni $::landing_joined} { lappend ::landing_joined $name }
                break
            }
        }
    }
}

# Moves a cell to the nearest row position within reach, 1 um or more
# from those it has held, that leaves the given number of free sites on
# either side and keeps the gap from every macro. Returns the distance
# moved in microns, or an empty string where no position is free.
proc move_to_free_landing {inst pad gap reach held} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [expr {[$box xMax] - $x0}]
    set height [expr {[$box yMax] - $y0}]
    set reach [expr {round($reach * $dbu)}]
    set gap [expr {round($gap * $dbu)}]

    # obstacles near the cell
    set obstacles {}
    set fillers {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[[$other getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers $other
            continue
        }
        set margin [expr {[[$other getMaster] isBlock] ? $gap : 0}]
        if {[$b xMax] + $margin < $x0 - $reach - $width || [$b xMin] - $margin > $x0 + $reach + 2 * $width
                || [$b yMax] + $margin < $y0 - $reach - $height || [$b yMin] - $margin > $y0 + $reach + 2 * $height} continue
        lappend obstacles [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
                                [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}] $margin]
    }

    set best ""
    foreach row [$block getRows] {
        set rb [$row getBBox]
        set ry [$rb yMin]
        if {abs($ry - $y0) > $reach || [$rb yMax] - $ry != $height} continue
        set site [expr {[[$row getSite] getWidth]}]
        set free [expr {$pad * $site}]
        set blocked {}
        foreach obstacle $obstacles {
            lassign $obstacle a b c d margin
            if {$d <= $ry || $b >= [$rb yMax]} continue
            set extra [expr {$margin ? 0 : $free}]
            lappend blocked [list [expr {$a - $extra}] [expr {$c + $extra}]]
        }
        set origin [lindex [$row getOrigin] 0]
        set first [expr {max(0, int(ceil(double($x0 - $reach - $origin) / $site)))}]
        set last [expr {min([$row getSiteCount] - $width / $site, int(floor(double($x0 + $reach - $origin) / $site)))}]
        for {set k $first} {$k <= $last} {incr k} {
            set x [expr {$origin + $k * $site}]
            set near_held 0
            foreach place $held {
                if {[llength $place] == 2 && [lindex $place 1] == $ry && abs([lindex $place 0] - $x) < $dbu} {
                    set near_held 1
                    break
                }
            }
            if {$near_held} continue
            set distance [expr {abs($x - $x0) + abs($ry - $y0)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {$x - $free < [$rb xMin] || $x + $width + $free > [$rb xMax]} continue
            set clear 1
            foreach span $blocked {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0; break }
            }
            if {$clear} { set best [list $distance $x $ry [$row getOrient]] }
        }
    }
    if {$best eq ""} { return "" }

    lassign $best distance x y orient
    # Each move after the first also turns the cell about its vertical
    # axis, which swaps the sides of its input and output pins.
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    if {[llength $held] > 1} {
        set mirrored [expr {!$mirrored}]
    }
    set orients [dict create R0 {R0 MY} MX {MX R180}]
    $inst setOrient [lindex [dict get $orients $orient] $mirrored]
    set after [$inst getBBox]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - [$after xMin]}] [expr {$ly + $y - [$after yMin]}]

    # Fill cells under the new place go, and the rows are filled again
    # after the rounds.
    set box [$inst getBBox]
    foreach filler $fillers {
        set b [$filler getBBox]
        if {[$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
            odb::dbInst_destroy $filler
            set ::landing_refill 1
        }
    }
    return [expr {double($distance) / $dbu}]
}

# --------------------------------------------------------------
# Landing rounds
# --------------------------------------------------------------

source [file join [file dirname [info script]] slice_clock_trunks.tcl]
source $::env(CLOCK_LANDING_CHECK_TCL)

set landing_block  [ord::get_db_block]
set landing_dbu    [$landing_block getDbUnitsPerMicron]
set landing_layers $::env(CLOCK_LANDING_LAYERS)
set landing_dir    $::env(CLOCK_LANDING_DIR)
file mkdir $landing_dir

set landing_trunks {}
foreach port $::env(CLOCK_LANDING_PORTS) {
    lappend landing_trunks {*}[clock_trunk_nets $port]
}
set landing_names [lmap net $landing_trunks {$net getName}]

set landing_rounds $::env(CLOCK_LANDING_ROUNDS)
set landing_freeze $::env(CLOCK_LANDING_FREEZE)
set landing_seen {}
set landing_frozen {}
set landing_mirrored {}
set landing_move_from  $::env(CLOCK_LANDING_MOVE_FROM)
set landing_move_limit $::env(CLOCK_LANDING_MOVE_LIMIT)
set landing_held       [dict create]
set ::landing_refill   0
set landing_moves      [open $landing_dir/moved.txt w]
for {set round 1} {$round <= $landing_rounds} {incr round} {
    set before [dict create]
    set totals [dict create widened 0 patches 0 jogs 0 unresolved 0]
    set ::landing_joined {}
    foreach net $landing_trunks {
        if {[$net getWire] eq "NULL"} continue
        dict set before [$net getName] [decode $net]
        if {[$net getName] in $landing_frozen} continue
        dict for {key value} [land_net $net $landing_layers] {
            dict incr totals $key $value
        }
    }
    set violations [read_violations [count_route_violations $landing_dir/round_$round.drc]]
    utl::report "Clock landing round $round: [dict get $totals widened] tapers widened,\
        [dict get $totals patches] patch sides widened, [dict get $totals jogs] jogs stacked,\
        [dict get $totals unresolved] left, [llength $violations] router violations"

    # Load cells whose pins the router joined to another pin below the
    # rule's layers are moved like cells at a fault, up to the limit.
    set joined {}
    foreach name $::landing_joined {
        if {[dict exists $landing_held $name] && [llength [dict get $landing_held $name]] > $landing_move_limit} continue
        lappend joined [$landing_block findInst $name]
    }
    if {[llength $joined]} {
        utl::report "Clock landing round $round: pins joined below the rule's layers at\
            [join $::landing_joined { }]"
    }
    if {![llength $violations] && ![llength $joined]} break

    # From the freezing round on, a trunk that a fault names gets back
    # its wire as the round found it, which the router had left clean,
    # and keeps it: of a fault between two trunks, the one with its pin
    # at the fault. Its neighbours then give way to it.
    if {$round >= $landing_freeze} {
        set restored {}
        foreach record $violations {
            lassign $record type names box
            set trunks_named [lmap name $names {expr {$name in $landing_names ? $name : [continue]}}]
            set landed [lmap name $trunks_named {expr {[pin_at_fault $name $box] ? $name : [continue]}}]
            if {[llength $landed] != 1} {
                set landed $trunks_named
            }
            foreach name $landed {
                if {$name ni $restored && [dict exists $before $name]} {
                    encode [$landing_block findNet $name] [dict get $before $name]
                    lappend restored $name
                }
            }
        }
        lappend landing_frozen {*}$restored
        set violations [read_violations [count_route_violations $landing_dir/frozen_$round.drc]]
        utl::report "Clock landing round $round: landing taken back on [llength $restored] trunks\
            ([join $restored { }]), [llength $violations] router violations"
        if {![llength $violations]} break
        if {$round == $landing_rounds} {
            foreach record $violations {
                foreach name [lindex $record 1] {
                    if {$name in $landing_names && [dict exists $before $name]} {
                        encode [$landing_block findNet $name] [dict get $before $name]
                        if {$name ni $landing_frozen} { lappend landing_frozen $name }
                    }
                }
            }
            set violations [read_violations [count_route_violations $landing_dir/frozen_last.drc]]
            utl::report "Clock landing: landing taken back on [llength $landing_frozen] trunks in all,\
                [llength $violations] router violations"
        }
        if {![llength $violations]} break
        if {$round == $landing_rounds} {
            utl::error FLW 901 "Clock landing left [llength $violations] router violations, see $landing_dir"
        }
    }

    # Other nets give way to the new metal. Of two trunks that collide,
    # the one without a pin at the fault gives way, and the other one
    # the next time the fault comes back.
    set victims {}
    set clear_boxes {}

    # From the moving round on, a clock cell with a pin at a fault is
    # moved to a free landing nearby, and every net on it is routed
    # again, up to a limit of moves a cell.
    set moving $joined
    if {$round >= $landing_move_from} {
        foreach record $violations {
            lassign $record type names box
            set inst [clock_cell_at_fault $names $box $landing_names]
            if {$inst eq "" || $inst in $moving} continue
            set name [$inst getName]
            if {[dict exists $landing_held $name] && [llength [dict get $landing_held $name]] > $landing_move_limit} continue
            lappend moving $inst
        }
    }
    if {[llength $moving]} {
        global_route -start_incremental
        foreach inst $moving {
            set name [$inst getName]
            set box [$inst getBBox]
            set from "[$box xMin] [$box yMin]"
            if {![dict exists $landing_held $name]} { dict set landing_held $name [list $from] }
            set distance [move_to_free_landing $inst $::env(CLOCK_LANDING_PAD) $::env(CLOCK_LANDING_MACRO_GAP) \
                $::env(CLOCK_LANDING_REACH) [dict get $landing_held $name]]
            if {$distance eq ""} {
                utl::report "Clock landing: no free landing within reach of $name"
                dict lappend landing_held $name none
                continue
            }
            set box [$inst getBBox]
            dict lappend landing_held $name "[$box xMin] [$box yMin]"
            puts $landing_moves [format "%d %s %.2f %.2f %.2f %.2f %.2f" $round $name \
                [expr {[lindex $from 0] / double($landing_dbu)}] [expr {[lindex $from 1] / double($landing_dbu)}] \
                [expr {[$box xMin] / double($landing_dbu)}] [expr {[$box yMin] / double($landing_dbu)}] $distance]
            utl::report [format "Clock landing: %s moved %.2f um to a free landing" $name $distance]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $victims} continue
                lappend victims [$net getName]
            }
        }
    }

    foreach record $violations {
        lassign $record type names box
        if {[llength $moving] && [clock_cell_at_fault $names $box $landing_names] in $moving} {
            foreach name $names {
                if {$name ni $victims} { lappend victims $name }
            }
            continue
        }
        set others {}
        foreach name $names {
            if {$name ni $landing_names} {
                lappend others $name
            }
        }
        set names [lmap name $names {expr {$name in $landing_frozen ? [continue] : $name}}]
        if {![llength $names]} continue

        # The router keeps drawing a trunk's jog round a macro's corner
        # at minimum width, where the rule's width has no room. While the
        # trunk is routed again, the fault's place on its layer is held
        # by an obstruction, so that the new wire keeps clear of it.
        if {[lindex $record 4] && ![llength $others] && [lindex $record 3] ne ""} {
            lappend clear_boxes [lindex $record 3] $box
            foreach name $names {
                if {$name ni $victims} { lappend victims $name }
            }
            continue
        }
        if {[llength $others]} {
            foreach name $others {
                if {$name ni $victims} { lappend victims $name }
            }
            continue
        }
        lassign $box x0 y0
        set place "$x0 $y0"

        # A driver whose output wire crosses its own input pin to reach
        # a load on that side is mirrored in place once, and both of
        # its trunks are routed again.
        set driver [pair_driver $names $box]
        if {$driver ne "" && $driver ni $landing_mirrored} {
            mirror_in_place $driver
            lappend landing_mirrored $driver
            foreach name $names {
                if {$name ni $victims} { lappend victims $name }
            }
            lappend landing_seen $place
            continue
        }

        set chosen [lindex $names end]
        foreach name $names {
            if {![pin_at_fault $name $box]} {
                set chosen $name
                break
            }
        }
        if {[llength [lsearch -all -exact $landing_seen $place]] % 2} {
            foreach name $names {
                if {$name ne $chosen} {
                    set chosen $name
                    break
                }
            }
        }
        lappend landing_seen $place
        if {$chosen ni $victims} { lappend victims $chosen }
    }
    foreach name $victims {
        set net [$landing_block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[llength $moving]} {
        global_route -end_incremental
    }
    set clearances {}
    set clear [expr {round($::env(CLOCK_LANDING_MACRO_CLEAR) * $landing_dbu)}]
    foreach {layer_name box} $clear_boxes {
        lassign [lmap value $box {expr {round($value * $landing_dbu)}}] x0 y0 x1 y1
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        if {$layer eq "NULL"} continue
        lappend clearances [odb::dbObstruction_create $landing_block $layer \
                                [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
    }
    utl::report "Clock landing round $round: [llength $victims] nets routed again,\
        [llength $clearances] macro faults held clear"
    detailed_route -output_drc $landing_dir/route_$round.drc -droute_end_iter 64 -verbose 0
    foreach obstruction $clearances {
        odb::dbObstruction_destroy $obstruction
    }
}
close $landing_moves
if {$::landing_refill} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}
utl::report "Clock landing: [llength $landing_frozen] trunks keep the router's wire\
    ([join $landing_frozen { }]), no router violation left"
