# ==============================================================
# top_route_global.tcl   top routing layers and clock trunk rule
# ==============================================================

# --------------------------------------------------------------
# Layers and capacity
# --------------------------------------------------------------

# Metal1 holds the rails and is reached at cell pins only. Metal2
# carries the pin access of every row, so it is kept sparse to spare
# the detailed router. The slices block Metal1 to Metal5 over most of
# the die, so the buses to them share the north band and the channels.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# --------------------------------------------------------------
# Clock trunks
# --------------------------------------------------------------

# Every clock net above the leaf level is a trunk net and gets the
# double-width, double-spacing rule. The net into each slice's clock pin
# is one, since the slice's own tree lies behind the pin.
source $::env(TOP_CLOCK_RULE)
source [file join [file dirname [info script]] slice_clock_trunks.tcl]

set ::clock_trunks {}
foreach port {clk_core clk_framer} {
    lappend ::clock_trunks {*}[clock_trunk_nets $port]
}
foreach net $::clock_trunks {
    $net setSigType CLOCK
    assign_ndr -ndr $::clock_ndr -net [$net getName]
}
utl::report "Clock trunk rule $::clock_ndr on [llength $::clock_trunks] nets, layers $::clock_ndr_layers"

source [file join [file dirname [info script]] top_slice_clock_entry.tcl]
block_slice_clock_entries
