# ==============================================================
# top_cts_repair.tcl   top port budgets on the tree, then repair
# ==============================================================

# The port delays count from the tree's mean arrival, which exists only
# now, so the constraints are read again before setup and hold repair.
# Naming the mode func replaces the flow's default mode and its
# constraints.
source [file join [file dirname [info script]] top_slice_clock_delay.tcl]

set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_TIMING_SDC)

source [file join [file dirname [info script]] cts_macro_clocks.tcl]
detailed_placement

# Input port nets
# A repair once took out the buffer behind rst_framer_n and hung the
# reset synchronizer on the port net itself. Each input's net is held
# as placement left it, with its port buffer as the only load.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
# Hold repair in shift
# --------------------------------------------------------------

# In shift both clocks come from the tester in phase, so the framer's
# short tree launches into the core's synchronizers some 2 ns before
# the core tree captures. The functional constraints leave these
# crossings without hold checks, so the shift mode is read as well and
# its hold repaired at both corners.
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# The later steps read the functional constraints that the flow writes
# from the mode of commands.
set_mode func

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
