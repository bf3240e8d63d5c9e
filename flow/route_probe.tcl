# ==============================================================
# route_probe.tcl   global route of a placed layout, for congestion
# ==============================================================

foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.05

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
