# ==============================================================
# report_placed.tcl   timing and area of a placed layout
# ==============================================================

foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# --------------------------------------------------------------
# Area
# --------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
set buffers    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

# --------------------------------------------------------------
# Timing
# --------------------------------------------------------------

report_checks -path_delay max -path_group clk_core -group_path_count 40 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 8 -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -path_group asynchronous -digits 3 > $report_dir/recovery_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

set summary [open $report_dir/summary.txt w]
puts $summary [format "die_um          %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "cells           %d" $cells]
puts $summary [format "cells_no_buf    %d" [expr {$cells - $buffers}]]
puts $summary [format "cell_area_um2   %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "setup_wns_ns    %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns    %.2f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns     %.3f" [sta::worst_slack -min]]
close $summary
puts [read [open $report_dir/summary.txt]]
