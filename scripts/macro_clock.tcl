# ==============================================================
# macro_clock.tcl   SRAM clock offsets and read-capture slack
# ==============================================================

# Reads a level's final database with sign-off's extraction at the
# aged slow corner, in functional mode at the period that
# NBLDPC_CORE_PERIOD gives, and writes a line for each clock pin of
# each SRAM macro:
#
#   macro, pin, clock arrival at the pin (ns), mean and latest clock
#   arrival at the registers that capture its read data, offset (mean
#   capture arrival less the pin's arrival: positive where the macro is
#   clocked earlier), worst read-capture slack, and the worst slack of
#   the paths into the port's inputs (address and data, enables).
#
# A second table gives the worst setup path of each class. The check
# itself (bounds on offset and slack) is scripts/macro_clock.py.
#
# Environment: MC_LIBS (Liberty files), MC_ODB (database written by
# sign-off from the final DEF), MC_SPEF, MC_SDC, MC_OUT (report).

# The report is written under another name and renamed at the end, so
# that a session which stops early leaves no report for the check.
file delete -force $::env(MC_OUT)

foreach library $::env(MC_LIBS) {
    read_liberty $library
}
read_db $::env(MC_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MC_SPEF)] 1]
read_spef $::env(MC_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(MC_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_cmd_units -time ns

set out [open $::env(MC_OUT).part w]
puts $out "# [file tail [info script]]: clock offsets and read-capture slack of each SRAM clock pin"
puts $out "# period_ns [get_property [get_clocks clk_core] period]"
puts $out [join {kind macro pin clock_arrival_ns capture_mean_ns capture_latest_ns offset_ns read_endpoints read_slack_ns input_slack_ns enable_slack_ns} \t]

# Path objects give seconds.
proc fmt {value} {
    if {$value eq ""} { return "-" }
    return [format %.4f [expr {$value * 1e9}]]
}

# Clock arrival at a pin in ns: the latest (setup) arrival of the
# rising edge, clock source latency included.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set macros {}
foreach inst [get_cells -hierarchical *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        lappend macros [get_full_name $inst]
    }
}

foreach macro [lsort $macros] {
    foreach port {A B} {
        set clock_pin [get_pins -quiet $macro/${port}_CLK]
        if {![llength $clock_pin]} continue
        # Read side: paths launched at this clock pin through the port's
        # data outputs.
        set outputs [get_pins -quiet $macro/${port}_DOUT*]
        set ends [find_timing_paths -from $clock_pin -through $outputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set captures {}
        set read_slack ""
        foreach end $ends {
            lappend captures [$end target_clk_delay]
            set slack [$end slack]
            if {$read_slack eq "" || $slack < $read_slack} { set read_slack $slack }
        }
        set arrival [expr {[clock_arrival $clock_pin] * 1e-9}]
        set mean ""
        set latest ""
        set offset ""
        if {[llength $captures]} {
            set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
            set latest [tcl::mathfunc::max {*}$captures]
            set offset [expr {$mean - $arrival}]
        }
        # Write side: the port's address and data, and its enables.
        set inputs [get_pins -quiet [list $macro/${port}_ADDR* $macro/${port}_DIN* $macro/${port}_BM*]]
        set enables [get_pins -quiet [list $macro/${port}_MEN $macro/${port}_WEN $macro/${port}_REN]]
        set input_slack ""
        set enable_slack ""
        if {[llength $inputs]} {
            set paths [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} { set input_slack [[lindex $paths 0] slack] }
        }
        if {[llength $enables]} {
            set paths [find_timing_paths -to $enables -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} { set enable_slack [[lindex $paths 0] slack] }
        }
        puts $out [join [list macro $macro ${port}_CLK [fmt $arrival] [fmt $mean] [fmt $latest] [fmt $offset] \
            [llength $captures] [fmt $read_slack] [fmt $input_slack] [fmt $enable_slack]] \t]
    }
}

# --------------------------------------------------------------
# Worst setup path by class
# --------------------------------------------------------------

# Each failing or near endpoint's worst path is put in one class: read
# from a macro, into a macro, from or to a port, a hardened block's
# pins, or register to register. Skew is the capture clock's arrival
# less the launch clock's.
puts $out [join {kind class endpoints_under_0 worst_slack_ns startpoint endpoint launch_clock_ns capture_clock_ns skew_ns} \t]
set classes {}
# Path objects are read out first; property queries come after.
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0.5e-9] {
    set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    lappend rows [list [$end slack] [$end target_clk_delay] $pins]
}
proc master_of {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return "" }
    return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}
foreach row $rows {
    lassign $row slack capture pins
    set end_name [lindex $pins 0]
    set launch_name ""
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [llength [get_property $pin clocks]]} {
            set launch_name $name
            break
        }
    }
    set start_name [lindex $pins [expr {[lsearch -exact $pins $launch_name] - 1}]]
    set launch [expr {$launch_name eq "" ? 0.0 : [clock_arrival [get_pins $launch_name]] * 1e-9}]
    set start_inst [expr {$launch_name eq "" ? "" : [master_of $launch_name]}]
    set end_inst [master_of $end_name]
    if {$start_inst eq "" || $end_inst eq ""} {
        set class port
    } elseif {[$start_inst isBlock] && [string match RM_* [$start_inst getName]]} {
        set class macro_read
    } elseif {[$end_inst isBlock] && [string match RM_* [$end_inst getName]]} {
        set class macro_write
    } elseif {[$start_inst isBlock] || [$end_inst isBlock]} {
        set class block_pins
    } else {
        set class internal
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $start_name $end_name $launch $capture]
    }
    lassign [dict get $classes $class] count worst
    if {$slack < 0} { incr count }
    if {$slack < $worst} {
        dict set classes $class [list $count $slack $start_name $end_name $launch $capture]
    } else {
        dict set classes $class [lreplace [dict get $classes $class] 0 0 $count]
    }
}
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst start end launch capture
    puts $out [join [list class $class $count [fmt $worst] $start $end [fmt $launch] [fmt $capture] [fmt [expr {$capture - $launch}]]] \t]
}
close $out
file rename -force $::env(MC_OUT).part $::env(MC_OUT)
puts "macro_clock: wrote $::env(MC_OUT)"
