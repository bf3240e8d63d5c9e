# ==============================================================
# clock_layers.tcl   clock nets above the leaves, layers and width
# ==============================================================

set label "clock layers $::env(CLOCK_LEVEL)"
if {![file readable $::env(LAYOUT_DB)]} {
    puts "FAIL $label: $::env(LAYOUT_DB) is missing or unreadable"
    exit 1
}
source flow/slice_clock_trunks.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set allowed    $::env(CLOCK_LAYERS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# --------------------------------------------------------------
# Nets above the leaf level
# --------------------------------------------------------------

set trunks {}
foreach port $::env(CLOCK_PORTS) {
    if {[$block findBTerm $port] eq "NULL"} {
        puts "FAIL $label: the database has no port $port"
        exit 1
    }
    lappend trunks {*}[clock_trunk_nets $port]
}
if {![llength $trunks]} {
    puts "FAIL $label: no clock net above the leaf level was found"
    exit 1
}

# --------------------------------------------------------------
# Wire of every net
# --------------------------------------------------------------

# Metal off the permitted layers or below twice the minimum width
# passes only as part of a via stack, that is over one of the net's own
# cell pins, within the reach below, which covers the via enclosures, or
# in front of a block pin, 0.5 um further. The narrow tapers that the
# router draws beside a pin and short jogs off it are faults.
set reach [expr {round(0.5 * $dbu)}]
set report [open $report_dir/clock_layers.rpt w]
puts $report [format "%-44s %-18s %10s %10s %9s %9s %9s" net rule wide_um stack_um narrow_um off_um rule_ok]
set faults [open $report_dir/clock_layers.faults w]

set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set bad_nets 0
set totals [dict create wide 0.0 stack 0.0 narrow 0.0 off 0.0]
foreach net $trunks {
    set rule [$net getNonDefaultRule]
    set rule_name "none"
    set rule_ok 0
    if {$rule ne "NULL"} {
        set rule_name [$rule getName]
        set doubled 0
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            if {[$layer getName] in $allowed
                    && [$layer_rule getWidth] >= 2 * [$layer getWidth]
                    && [$layer_rule getSpacing] >= 2 * [$layer getSpacing]} {
                incr doubled
            }
        }
        set rule_ok [expr {$doubled == [llength $allowed]}]
    }

    set pins [trunk_pin_reach $net $reach]

    set lengths [dict create wide 0.0 stack 0.0 narrow 0.0 off 0.0]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set box   [$shape getBox]
            set long  [expr {double(max([$box dx], [$box dy])) / $dbu}]
            set on_layers [expr {[$layer getName] in $allowed}]
            if {$on_layers && min([$box dx], [$box dy]) >= 2 * [$layer getWidth]} {
                set kind wide
            } else {
                set kind [expr {$on_layers ? "narrow" : "off"}]
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set kind stack
                        break
                    }
                }
            }
            dict set lengths $kind [expr {[dict get $lengths $kind] + $long}]
            if {$kind in {narrow off}} {
                puts $faults [format "%s %s %s %.3f um at (%.3f %.3f)" [$net getName] $kind [$layer getName] $long \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
        }
    }
    set bad [expr {!$rule_ok || $wire eq "NULL" || [dict get $lengths narrow] > 0 || [dict get $lengths off] > 0}]
    incr bad_nets $bad
    puts $report [format "%-44s %-18s %10.1f %10.1f %9.1f %9.1f %9s%s" [$net getName] $rule_name \
        [dict get $lengths wide] [dict get $lengths stack] [dict get $lengths narrow] [dict get $lengths off] \
        [expr {$rule_ok ? "yes" : "no"}] [expr {$bad ? "  FAULT" : ""}]]
    dict for {key value} $lengths {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}
close $report
close $faults

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

set summary [format "%d nets, %.0f um at double width on %s, %.0f um in via stacks, %.1f um narrow, %.1f um off the layers" \
    [llength $trunks] [dict get $totals wide] [join $allowed " and "] [dict get $totals stack] \
    [dict get $totals narrow] [dict get $totals off]]
if {$bad_nets} {
    puts "FAIL $label: $bad_nets of $summary"
    exit 1
}
puts "PASS $label: $summary"
