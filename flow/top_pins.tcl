# ==============================================================
# top_pins.tcl   top pins in the written order by edge
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# --------------------------------------------------------------
# Pin order
# --------------------------------------------------------------

source [file join [file dirname [info script]] top_pin_order.tcl]
set edges [read_pin_order $::env(TOP_PIN_ORDER)]

set placed {}
dict for {edge segments} $edges {
    set expanded {}
    foreach segment $segments {
        set pins {}
        foreach bus $segment {
            set bits [bus_bits $block $bus]
            if {![llength $bits]} {
                utl::error FLW 951 "No port of $bus on [$block getName]."
            }
            lappend pins {*}$bits
        }
        lappend expanded $pins
        lappend placed {*}$pins
    }
    dict set edges $edge $expanded
}

set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength $signal_ports]} {
    utl::error FLW 952 "The pin order names [llength [lsort -unique $placed]] of [llength $signal_ports] ports, [expr {[llength $placed] - [llength [lsort -unique $placed]]}] of them twice."
}

# --------------------------------------------------------------
# North edge, Metal2
# --------------------------------------------------------------

# The segment before "middle" fills the west half and the one after it
# starts at the midpoint, at the same pitch or less, so clk_core enters
# at the middle of the edge.
set corner_gap  40.0
set track_x     0.48
set track_y     0.42
set left   [expr {$die_left + $corner_gap}]
set right  [expr {$die_right - $corner_gap}]
set middle [expr {($die_left + $die_right) / 2}]

lassign [dict get $edges north] west_half east_half
set west_pitch [expr {($middle - $left) / [llength $west_half]}]
set east_pitch [expr {min($west_pitch, ($right - $middle) / ([llength $east_half] - 1))}]

set index 0
foreach pin $west_half {
    set x [expr {round(($left + $index * $west_pitch) / $track_x) * $track_x}]
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
    incr index
}
set index 0
foreach pin $east_half {
    set x [expr {round(($middle + $index * $east_pitch) / $track_x) * $track_x}]
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
    incr index
}

# --------------------------------------------------------------
# West edge, Metal3
# --------------------------------------------------------------

# Scan pins stay beside the north band, above the slices' row.
set band_bottom $die_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nbldpc_slice"} {
        set band_bottom [expr {max($band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set west_pins [lindex [dict get $edges west] 0]
set top    [expr {$die_top - $corner_gap}]
set bottom [expr {$band_bottom + $corner_gap}]
set west_pitch_y [expr {($top - $bottom) / ([llength $west_pins] - 1)}]

set index 0
foreach pin $west_pins {
    set y [expr {round(($top - $index * $west_pitch_y) / $track_y) * $track_y}]
    place_pin -pin_name $pin -layer Metal3 -location [list $die_left $y] -force_to_die_boundary
    incr index
}

utl::report [format "Top pins: %d north (pitch %.2f um west of the middle, %.2f um east), %d west (pitch %.2f um)" \
    [expr {[llength $west_half] + [llength $east_half]}] $west_pitch $east_pitch [llength $west_pins] $west_pitch_y]

# --------------------------------------------------------------
# Boundary registers
# --------------------------------------------------------------

# The flow writes the placement before its own hook after this step, so
# the strips at the pins are made here.
source [file join [file dirname [info script]] top_regions.tcl]
