# ==============================================================
# cts_repair.tcl   port budgets on the built tree, then repair
# ==============================================================

# The port delays count from the tree's mean arrival, which exists only
# now, so the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(SLICE_TIMING_SDC)

source [file join [file dirname [info script]] cts_macro_clocks.tcl]
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------

if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
