# ==============================================================
# clock_orient.tcl   clock drivers turned toward their loads
# ==============================================================

# A trunk buffer or clock gate whose output wire leaves toward its own
# input pin covers that pin's track, and the trunk into it must then
# jog in from another track. Each such cell is mirrored in place, so
# that the output wire leaves on the side away from the input.
proc orient_clock_drivers {trunks} {
    set mirrored 0
    set flip [dict create R0 MY MY R0 MX R180 R180 MX]
    foreach net $trunks {
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![llength $sinks]} continue
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in $trunks} {
                set input $iterm
            }
        }
        if {$input eq ""} continue
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [[$sink getBBox] xCenter]}]
        }
        set toward [expr {$sum / [llength $sinks] - [[$driver getBBox] xCenter]}]
        set input_side [expr {[[$input getBBox] xCenter] - [[$driver getBBox] xCenter]}]
        if {$toward * $input_side > 0 && [dict exists $flip [$inst getOrient]]} {
            set before [$inst getBBox]
            set x0 [$before xMin]
            set y0 [$before yMin]
            $inst setOrient [dict get $flip [$inst getOrient]]
            set after [$inst getBBox]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
            incr mirrored
        }
    }
    utl::report "Clock drivers mirrored toward their loads: $mirrored"
    check_placement -verbose
}
