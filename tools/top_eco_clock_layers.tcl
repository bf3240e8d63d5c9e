# ==============================================================
# top_eco_clock_layers.tcl   trunk layers for the ECO reroute
# ==============================================================

# The layers on which each trunk's rule widens the wire hold its new
# wire, as in the global-route hook. The rule lists every layer, most
# at their minimum width.
proc compare_levels {a b} {
    expr {[$a getRoutingLevel] - [$b getRoutingLevel]}
}

foreach name $trunks_off {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    set layers {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer_rule getWidth] > [$layer getWidth]} {
            lappend layers $layer
        }
    }
    set layers [lsort -command compare_levels $layers]
    set_net_routing -layers [[lindex $layers 0] getName]-[[lindex $layers end] getName] [get_nets $name]
    utl::report "Routing layers [join [lmap layer $layers {$layer getName}] -] on clock trunk $name"
}
