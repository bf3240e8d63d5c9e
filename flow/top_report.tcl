# ==============================================================
# top_report.tcl   timing, clock tree and area of a top stage
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set grade    $::env(GRADE_DIR)
set sram     RM_IHPSG13_1P_256x48_c2_bm_bist

# --------------------------------------------------------------
# Corners and design
# --------------------------------------------------------------

define_corners slow fast
foreach library [list $grade/sg13g2_stdcell_aged_slow_1p08V_125C.lib $grade/${sram}_aged_slow_1p08V_125C.lib \
                     $::env(SLICE_LIB)] {
    read_liberty -corner slow $library
}
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib \
                     $::env(SLICE_FAST_LIB)] {
    read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(LAYOUT_DB)]]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(LAYOUT_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics extracted
} elseif {[string match 5_1* $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# --------------------------------------------------------------
# Area
# --------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set cells       0
set buffers     0
set hold_cells  0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# --------------------------------------------------------------
# Clock arrival at the slices and the boundary registers
# --------------------------------------------------------------

# The boundary registers face the slices' internal registers, which the
# slice views place one clock insertion behind the slice clock pin.
# Arrivals are the latest at the slow corner and the earliest at the
# fast one.
set arrivals [open $report_dir/slice_clock.rpt w]
puts $arrivals [format "%-34s %10s %10s" pin slow_late fast_early]
foreach pin [concat [get_pins u_slice*/clk_core] [get_pins u_crossbar.slice_*_addr*/CLK] [get_pins u_crossbar.read_data*/CLK]] {
    puts $arrivals [format "%-34s %10.3f %10.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $arrivals

# --------------------------------------------------------------
# Timing by corner
# --------------------------------------------------------------

report_clock_skew -digits 3 > $report_dir/skew.rpt
report_clock_latency -digits 3 > $report_dir/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %s" parasitics $parasitics]
foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $report_dir/setup_ends_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $report_dir/hold_ends_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 > $report_dir/hold_paths_$corner.rpt
    foreach {figure value} [list \
        setup_wns [sta::worst_slack_scene $scene max] \
        setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
        hold_wns  [sta::worst_slack_scene $scene min] \
        hold_tns  [sta::total_negative_slack_scene_cmd $scene min]] {
        puts $summary [format "%-22s %.3f" ${figure}_${corner}_ns [expr {$value * 1e9}]]
    }
}

puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" buffers_and_delays $buffers]
puts $summary [format "%-22s %d" hold_cells $hold_cells]
puts $summary [format "%-22s %d" clock_cells $clock_cells]
puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
