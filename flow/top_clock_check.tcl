# ==============================================================
# top_clock_check.tcl   top clock trunk layers and widths as routed
# ==============================================================

source [file join [file dirname [info script]] slice_clock_trunks.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set allowed {Metal4 Metal5}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# --------------------------------------------------------------
# Wire of every trunk net
# --------------------------------------------------------------

# A segment counts as wire on its layer at its drawn width. Pin access
# is counted apart: landings under 2 um on Metal2 and Metal3 between
# the vias down to a Metal1 cell pin, and the tapers of up to 6 um at
# minimum width that the router draws where the rule's spacing does
# not fit beside a pin. Any longer segment off the rule is a fault.
set landing_limit 2.0
set taper_limit   6.0
set report [open $report_dir/clock_trunks.rpt w]
puts $report [format "%-48s %-18s %9s %9s %9s %9s %9s" net rule metal4_um metal5_um landing_um taper_um off_um]

set trunks {}
foreach port {clk_core clk_framer} {
    lappend trunks {*}[clock_trunk_nets $port]
}

set faults 0
set nets   0
set totals [dict create Metal4 0.0 Metal5 0.0 landing 0.0 taper 0.0 off 0.0]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunks {
    incr nets
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set lengths [dict create Metal4 0.0 Metal5 0.0 landing 0.0 taper 0.0 off 0.0]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set box [$shape getBox]
            set long  [expr {double(max([$box dx], [$box dy])) / $dbu}]
            set width [expr {double(min([$box dx], [$box dy])) / $dbu}]
            set minimum [expr {double([[$shape getTechLayer] getWidth]) / $dbu}]
            if {$layer ni $allowed} {
                set kind [expr {$layer in {Metal2 Metal3} && $long < $landing_limit ? "landing" : "off"}]
            } elseif {$width < 2 * $minimum - 1e-6} {
                set kind [expr {$long <= $taper_limit ? "taper" : "off"}]
            } else {
                set kind $layer
            }
            dict set lengths $kind [expr {[dict get $lengths $kind] + $long}]
        }
    }
    set off [expr {$rule_name eq "none" || [dict get $lengths off] > 0}]
    if {$off} { incr faults }
    puts $report [format "%-48s %-18s %9.1f %9.1f %9.1f %9.1f %9.1f%s" [$net getName] $rule_name \
        [dict get $lengths Metal4] [dict get $lengths Metal5] [dict get $lengths landing] \
        [dict get $lengths taper] [dict get $lengths off] \
        [expr {$off ? "  OFF" : ""}]]
    dict for {key value} $lengths {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}
close $report

puts [format "Clock trunks: %d nets, %.0f um on Metal4 and %.0f um on Metal5 at double width, pin access %.0f um of landings and %.0f um of tapers, %.1f um off the rule" \
    $nets [dict get $totals Metal4] [dict get $totals Metal5] [dict get $totals landing] [dict get $totals taper] [dict get $totals off]]
if {$faults} {
    puts "FAIL: $faults clock trunk nets leave their layers or width"
    exit 1
}
puts "PASS: every clock trunk net on Metal4 and Metal5 at double width"
