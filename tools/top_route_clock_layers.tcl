# ==============================================================
# top_route_clock_layers.tcl   top global-route hook
# ==============================================================

set flow_dir [file join $::env(PROJECT_ROOT) flow]
source [file join $flow_dir top_slice_antennas.tcl]
source [file join $flow_dir top_route_global.tcl]

# The global router's clock layer range leaves trunk nets free to use
# the lower layers, so laypnr's own net layers hold each trunk net to
# the rule's layers outside its pin access.
set trunk_names [lmap net $::clock_trunks {$net getName}]
set_net_routing -layers [join $::clock_ndr_layers -] [get_nets $trunk_names]
utl::report "Routing layers [join $::clock_ndr_layers -] on [llength $trunk_names] clock trunk nets"
