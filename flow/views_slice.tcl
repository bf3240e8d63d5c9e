# ==============================================================
# views_slice.tcl   slice timing view of one corner, abstract
# ==============================================================

# Each corner's view is written in a session with that corner alone,
# since with several loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)

# The stand-alone SDC sets no driving cell, which would put the slow
# library's port driver into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

# The model carries the tree's own latency, and none from outside.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nbldpc_slice_$corner $::env(VIEW_DIR)/nbldpc_slice_$corner.lib

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
