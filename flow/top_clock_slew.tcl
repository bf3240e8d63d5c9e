# ==============================================================
# top_clock_slew.tcl   top clock tree pin slews, one corner and mode
# ==============================================================

source [file join [file dirname [info script]] slice_clock_trunks.tcl]

foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# --------------------------------------------------------------
# Slew at every pin of the tree
# --------------------------------------------------------------

# Every pin on a net of the tree counts: the port, buffer, delay cell
# and clock gate pins, and the register, macro and slice clock pins.
set limit $::env(CLOCK_SLEW_LIMIT)
set worst 0.0
set worst_pin ""
set pins 0
set over {}
set tree {}
set read [dict create]
foreach port {clk_core clk_framer} {
    lappend tree {*}[clock_tree_nets $port]
}
foreach {net leaf} $tree {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        dict set read [get_full_name $pin] 1
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [get_full_name $pin]
        }
    }
}

# Where the clock enters each slice
set missed {}
foreach pin [get_pins -quiet */clk_core] {
    puts [format "Slice clock pin %s: %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
    if {![dict exists $read [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}

if {![llength [get_pins -quiet */clk_core]]} {
    puts "FAIL: the top has no slice clock pin"
    exit 1
}
puts [format "Clock slew %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
    $::env(CLOCK_CORNER) $::env(CLOCK_MODE) $pins $worst $worst_pin $limit]
if {[llength $missed]} {
    puts "FAIL: slice clock pins off the walked tree: $missed"
    exit 1
}
foreach pin $over {
    puts [format "over %s %.3f ns" $pin [get_property [get_pins $pin] slew_max]]
}
if {[llength $over]} {
    puts "FAIL: [llength $over] clock pins over the limit, such as [lrange $over 0 4]"
    exit 1
}
puts "PASS: clock slew within the limit"
