# ==============================================================
# clock_landing_check.tcl   router's own check of a landed route
# ==============================================================

# The router counts the violations of the wiring as it stands and
# routes nothing. Returns the report's path.
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    return $report
}
