# ==============================================================
# route_closure.tcl   trunk landing and timing repair after routing
# ==============================================================

# Moving clock cells to free landings routes their trunks again, which
# shifts the latency of whole branches. Each pass lands the trunks,
# extracts the layout, and repairs setup and hold where they fall short,
# until both hold or the passes run out.
source [file join [file dirname [info script]] route_timing.tcl]

# Antenna margin
# The router's own antenna repair stops at the rule's ratio, and the
# strict deck reads some nets higher than the router does. A second
# repair keeps every net ANTENNA_RATIO_MARGIN percent below the rule.
file mkdir $::env(CLOCK_LANDING_DIR)
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
    detailed_route -output_drc $::env(CLOCK_LANDING_DIR)/antenna_margin_drc.rpt -droute_end_iter 64 -verbose 0
}

set closure_dir    $::env(CLOCK_LANDING_DIR)
set closure_passes $::env(ROUTE_CLOSURE_PASSES)
for {set pass 1} {$pass <= $closure_passes} {incr pass} {
    set ::env(CLOCK_LANDING_DIR) $closure_dir/pass_$pass
    source [file join [file dirname [info script]] clock_landing.tcl]

    extract_corners $closure_dir/pass_$pass/parasitics
    lassign [worst_slacks] setup hold
    utl::report [format "Route closure pass %d: setup %.3f ns, hold %.3f ns" $pass $setup $hold]
    if {$setup >= $::env(ROUTE_SETUP_MARGIN) && $hold >= $::env(ROUTE_HOLD_MARGIN)} break
    if {$pass == $closure_passes} {
        utl::warn FLW 912 "Timing still short of the route margins after $closure_passes passes"
        break
    }
    repair_routed_timing $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $closure_dir/pass_$pass/repair.drc
}
set ::env(CLOCK_LANDING_DIR) $closure_dir
