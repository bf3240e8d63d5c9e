# ==============================================================
# slice_pins.tcl   slice ports in bus order on the north edge
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# West to east: clock and reset, check, read, write, then scan.
set port_order {
    clk_core rst_core_n
    chk_valid chk_addr chk_coef chk_busy
    rd_valid rd_addr rd_data
    wr_valid wr_addr wr_data
    scan_en scan_mode scan_in scan_out
}

# --------------------------------------------------------------
# Ports by bus, lowest bit first
# --------------------------------------------------------------

set ports {}
foreach bus $port_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list 0 $name]
        } elseif {[regexp "^$bus\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 921 "No port of $bus on [$block getName]."
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[llength $ports] != [llength $signal_ports]} {
    utl::error FLW 922 "The pin order names [llength $ports] of [llength $signal_ports] ports."
}

# --------------------------------------------------------------
# Even spread on Metal2 tracks
# --------------------------------------------------------------

set corner_gap  20.0
set track_pitch 0.48
set left   [expr {double([$die xMin]) / $dbu + $corner_gap}]
set right  [expr {double([$die xMax]) / $dbu - $corner_gap}]
set top    [expr {double([$die yMax]) / $dbu}]
set pitch  [expr {($right - $left) / ([llength $ports] - 1)}]

set index 0
foreach port $ports {
    set x [expr {round(($left + $index * $pitch) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer Metal2 -location [list $x $top] -force_to_die_boundary
    incr index
}

utl::report [format "Slice pins: %d on the north edge at a pitch of %.2f um" [llength $ports] $pitch]
