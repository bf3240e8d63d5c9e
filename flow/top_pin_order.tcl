# ==============================================================
# top_pin_order.tcl   reader of the top's pin order file
# ==============================================================

# Returns {edge {segment ..}}, each segment a list of port and bus
# names; the line "middle" starts a new segment of its edge.
proc read_pin_order {path} {
    set file [open $path]
    set edges {}
    set edge ""
    foreach line [split [read $file] \n] {
        set word [string trim $line]
        if {$word eq "" || [string index $word 0] eq "#"} continue
        if {$word in {north south east west}} {
            set edge $word
            dict set edges $edge {{}}
        } elseif {$word eq "middle"} {
            dict lappend edges $edge {}
        } else {
            set segments [dict get $edges $edge]
            lset segments end [concat [lindex $segments end] [list $word]]
            dict set edges $edge $segments
        }
    }
    close $file
    return $edges
}

# Returns the bits of a bus, lowest first, or the port of that name.
proc bus_bits {block bus} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list 0 $name]
        } elseif {[regexp "^$bus\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}
