# ==============================================================
# route_global.tcl   routing layers and clock trunk rule
# ==============================================================

# --------------------------------------------------------------
# Layers and capacity
# --------------------------------------------------------------

# Metal2 carries the pin access of every row, so it is kept sparse to
# spare the detailed router. Metal3 is the only layer along x, so it
# keeps most of its tracks.
set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# --------------------------------------------------------------
# Clock trunks
# --------------------------------------------------------------

# Every clock net that reaches no register or macro clock pin is a
# trunk net and gets the double-width, double-spacing rule.
source $::env(SLICE_CLOCK_RULE)

source [file join [file dirname [info script]] slice_clock_trunks.tcl]

set ::clock_trunks [clock_trunk_nets clk_core]
foreach net $::clock_trunks {
    $net setSigType CLOCK
    assign_ndr -ndr $::clock_ndr -net [$net getName]
}
utl::report "Clock trunk rule $::clock_ndr on [llength $::clock_trunks] nets, layers $::clock_ndr_layers"
