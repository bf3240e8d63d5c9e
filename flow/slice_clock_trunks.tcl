# ==============================================================
# slice_clock_trunks.tcl   nets of the clock tree by level
# ==============================================================

# Walks the clock from its port through every cell that passes it on
# (buffers, inverters, clock gates, delay cells and logic), and returns
# each net of the tree with 1 where it reaches a register, latch or
# SRAM clock pin (a leaf net) and 0 elsewhere. A hardened block other
# than an SRAM builds its own tree behind its clock pin, so the net into
# that pin lies above the leaf level and the walk ends there. A net
# that reaches no clock pin further on is no part of the tree.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set pending [list $root]
    set order {}
    set seen [dict create $root 1]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        set sink 0
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                set sink 1
                if {[string match RM_IHPSG13_* $name]} {
                    set leaf 1
                }
            } elseif {[regexp {^sg13g2_(s?df|dlh|dll)} $name]} {
                set sink 1
                set leaf 1
            } else {
                foreach output [$inst getITerms] {
                    set onward [$output getNet]
                    if {[$output isOutputSignal] && $onward ne "NULL" && ![dict exists $seen $onward]} {
                        dict set seen $onward 1
                        lappend next $onward
                        lappend pending $onward
                    }
                }
            }
        }
        lappend order $net
        dict set leaves $net $leaf
        dict set sinks $net $sink
        dict set children $net $next
    }

    # Children follow their parents in the walk, so one pass from the
    # end marks every net that reaches a clock pin.
    foreach net [lreverse $order] {
        foreach child [dict get $children $net] {
            if {[dict get $sinks $child]} {
                dict set sinks $net 1
            }
        }
    }
    set found {}
    foreach net $order {
        if {[dict get $sinks $net]} {
            lappend found $net [dict get $leaves $net]
        }
    }
    return $found
}

# A trunk net lies above the leaf buffers and reaches no register.
proc clock_trunk_nets {port} {
    set trunks {}
    foreach {net leaf} [clock_tree_nets $port] {
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Pin boxes of a net, each grown by the reach of a via stack. A
# hardened block's pin lies under the block's obstruction on every
# layer above it, so the stack to it stands in front of the block's
# edge, clear of the obstruction by the rule's spacing (0.42 um on
# Metal4 at the top), and reaches 0.5 um further there.
proc trunk_pin_reach {net reach} {
    set block [ord::get_db_block]
    set block_reach [expr {$reach + round(0.5 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals $iterm [expr {[[[$iterm getInst] getMaster] isBlock] ? $block_reach : $reach}]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals $bterm $reach
    }
    foreach {terminal grow} $terminals {
        set box [$terminal getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# A trunk shape is wire where it lies on the rule's layers at twice
# the minimum width, part of a via stack where it lies within the reach
# of one of the net's own pins, and off the rule elsewhere.
proc trunk_shape_kind {shape allowed pins} {
    set layer [$shape getTechLayer]
    set box   [$shape getBox]
    if {[$layer getName] in $allowed && min([$box dx], [$box dy]) >= 2 * [$layer getWidth]} {
        return [$layer getName]
    }
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return stack
        }
    }
    return off
}
