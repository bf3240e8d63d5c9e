# ==============================================================
# slice_clock_trunks.tcl   nets of the clock tree by level
# ==============================================================

# Walks the clock from its port through buffers, inverters and clock
# gates, and returns each net of the tree with 1 where it reaches a
# register or macro clock pin (a leaf net) and 0 elsewhere.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
                set leaf 1
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        lappend found $net $leaf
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

# Pin boxes of a net, each grown by the reach of a via stack.
proc trunk_pin_reach {net reach} {
    set boxes {}
    foreach terminal [concat [$net getITerms] [$net getBTerms]] {
        set box [$terminal getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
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
