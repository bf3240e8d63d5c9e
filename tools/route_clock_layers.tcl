# ==============================================================
# route_clock_layers.tcl   clock trunks held to their layers
# ==============================================================

source [file join $::env(PROJECT_ROOT) flow route_global.tcl]
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}

# The global router's clock layer range leaves trunk nets into clock
# gates free to use Metal2, so laypnr's own net layers hold each trunk
# net to the rule's layers outside its pin access.
set trunk_names [lmap net $::clock_trunks {$net getName}]
set_net_routing -layers [join $::clock_ndr_layers -] [get_nets $trunk_names]
utl::report "Routing layers [join $::clock_ndr_layers -] on [llength $trunk_names] clock trunk nets"
