# ==============================================================
# route_clock_check.tcl   clock trunk layers and widths as routed
# ==============================================================

source [file join [file dirname [info script]] slice_clock_trunks.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set allowed {Metal3 Metal4}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# --------------------------------------------------------------
# Wire of every trunk net
# --------------------------------------------------------------

# Metal on the rule's layers at twice the minimum width is wire. Any
# other metal must be part of a via stack on one of the net's own pins,
# within 0.5 um of it, as in the clock-layer report of sign-off.
set reach [expr {round(0.5 * $dbu)}]
set report [open $report_dir/clock_trunks.rpt w]
puts $report [format "%-48s %-18s %9s %9s %9s %9s" net rule metal3_um metal4_um stack_um off_um]

set trunks {}
foreach port {clk_core} {
    lappend trunks {*}[clock_trunk_nets $port]
}

set faults 0
set totals [dict create Metal3 0.0 Metal4 0.0 stack 0.0 off 0.0]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunks {
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set lengths [dict create Metal3 0.0 Metal4 0.0 stack 0.0 off 0.0]
    set pins [trunk_pin_reach $net $reach]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box  [$shape getBox]
            set long [expr {double(max([$box dx], [$box dy])) / $dbu}]
            set kind [trunk_shape_kind $shape $allowed $pins]
            dict set lengths $kind [expr {[dict get $lengths $kind] + $long}]
        }
    }
    set off [expr {$rule_name eq "none" || $wire eq "NULL" || [dict get $lengths off] > 0}]
    if {$off} { incr faults }
    puts $report [format "%-48s %-18s %9.1f %9.1f %9.1f %9.1f%s" [$net getName] $rule_name \
        [dict get $lengths Metal3] [dict get $lengths Metal4] [dict get $lengths stack] [dict get $lengths off] \
        [expr {$off ? "  OFF" : ""}]]
    dict for {key value} $lengths {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}
close $report

puts [format "Clock trunks: %d nets, %.0f um on Metal3 and %.0f um on Metal4 at double width, %.0f um in via stacks, %.1f um off the rule" \
    [llength $trunks] [dict get $totals Metal3] [dict get $totals Metal4] [dict get $totals stack] [dict get $totals off]]
if {$faults} {
    puts "FAIL: $faults clock trunk nets leave their layers or width"
    exit 1
}
puts "PASS: every clock trunk net on Metal3 and Metal4 at double width"
