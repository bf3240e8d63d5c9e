# ==============================================================
# setup_trace.tcl   worst setup paths traced stage by stage
# ==============================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# --------------------------------------------------------------
# Settings
# --------------------------------------------------------------

# TRACE_SPEF may be left empty, and the layout is then extracted with
# TRACE_RULES, optional via resistances (TRACE_CUT_OHMS, "Via1 20 ...")
# and a capacitance scale (TRACE_CAP_SCALE). TRACE_MARK names cells to
# flag, such as the clock cells that the landing moved.
set database   $::env(TRACE_DB)
set libraries  $::env(TRACE_LIBS)
set sdc_files  $::env(TRACE_SDC)
set out_file   $::env(TRACE_OUT)
set path_count [env_or TRACE_PATHS 20]
set end_file   [env_or TRACE_ENDPOINTS ""]
set marked     [env_or TRACE_MARK ""]
set work_dir   [file rootname $out_file].work
file mkdir $work_dir

# --------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spef [env_or TRACE_SPEF ""]
if {$spef eq ""} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} [env_or TRACE_CUT_OHMS ""] {
        set cut [$tech findLayer $layer]
        if {$cut ne "NULL"} { $cut setResistance $ohms }
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(TRACE_RULES)
    write_spef $work_dir/extracted.spef
    set spef $work_dir/extracted.spef
    set scale [env_or TRACE_CAP_SCALE 1]
    if {$scale != 1} {
        set channel [open $spef]
        set text [read $channel]
        close $channel
        regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text
        set spef $work_dir/extracted_scaled.spef
        set channel [open $spef w]
        puts -nonewline $channel $text
        close $channel
    }
    set parasitics "extracted with [file tail $::env(TRACE_RULES)], C x $scale"
} else {
    set parasitics $spef
}

# The port delays of the SDC refer to the mean clock arrival of the
# registers, so the parasitics are read before it. They are read again
# after it because the driving cells and loads change the nets' reduced
# models.
read_spef $spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# --------------------------------------------------------------
# Path reader
# --------------------------------------------------------------

# Reads the JSON of one report_checks call into a list of dicts, one a
# path, with the point lists under source_clock_path, source_path and
# target_clock_path.
proc read_paths {file} {
    set channel [open $file]
    set paths {}
    set path {}
    set section ""
    set point {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^"(\w+)": \[$} $line -> key]} {
            set section $key
            dict set path $section {}
        } elseif {$line eq "\{" && $section ne ""} {
            set point {}
        } elseif {[regexp {^\}} $line] && $section ne "" && [dict size $point]} {
            dict lappend path $section $point
            set point {}
        } elseif {[regexp {^\]} $line] && $section ne ""} {
            set section ""
        } elseif {[regexp {^"(\w+)": "(.*)",?$} $line -> key value]} {
            set value [string map {\\\\ \\ \\\" \"} $value]
            if {$section ne ""} { dict set point $key $value } else { dict set path $key $value }
        } elseif {[regexp {^"(\w+)": ([-+0-9.eE]+),?$} $line -> key value]} {
            if {$section ne ""} { dict set point $key $value } else { dict set path $key $value }
        } elseif {[regexp {^\},?$} $line] && $section eq "" && [dict size $path]} {
            lappend paths $path
            set path {}
        }
    }
    close $channel
    return $paths
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Length of a net's routed wire in um, or 0 where it has none
proc net_length {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
    return [expr {double([[$net getWire] getLength]) / $::dbu}]
}

# Repair and hold cells are known by the names the repair gives them.
set repair_patterns {hold* rebuffer* split* load_slew* fanout* clone* wire* max_length* gate_clone* input* output*}

# A flagged cell on the same net as a clock stage moved that net's wire.
proc net_marked {name} {
    if {![llength $::marked]} { return 0 }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[string map {\\ {}} [[$iterm getInst] getName]] in $::marked} { return 1 }
    }
    return 0
}

proc flags {instance} {
    set found {}
    foreach pattern $::repair_patterns {
        if {[string match $pattern $instance]} { lappend found [string trimright $pattern *]; break }
    }
    if {$instance in $::marked} { lappend found marked }
    return [join $found ,]
}

# Splits a point list into stages: each point gets its cell or wire
# delay, the second for a cell input or the path's end.
proc stages {points} {
    set rows {}
    set previous ""
    set previous_instance ""
    foreach point $points {
        set arrival [dict get $point arrival]
        set instance [expr {[dict exists $point instance] ? [dict get $point instance] : ""}]
        set kind wire
        if {$previous ne "" && $instance ne "" && $instance eq $previous_instance} { set kind cell }
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        lappend rows [dict merge $point [dict create kind $kind delay $delay]]
        set previous $arrival
        set previous_instance $instance
    }
    return $rows
}

proc sum_delays {rows kind} {
    set total 0.0
    foreach row $rows {
        if {[dict get $row kind] eq $kind} { set total [expr {$total + [dict get $row delay]}] }
    }
    return $total
}

# Instance of the last cell on a clock path ahead of the register
proc leaf {points} {
    foreach point [lreverse [lrange $points 0 end-1]] {
        if {[dict exists $point instance] && [dict get $point instance] ne ""} { return [dict get $point instance] }
    }
    return ""
}

# Last instance that the launch and capture clock paths share
proc common_point {launch capture} {
    set shared ""
    foreach a $launch b $capture {
        if {$a eq "" || $b eq ""} break
        if {[dict get $a pin] ne [dict get $b pin]} break
        if {[dict exists $a instance]} { set shared [dict get $a instance] }
    }
    return $shared
}

# --------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------

set worst_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    if {![$path_end is_check] && ![$path_end is_output_delay]} continue
    lappend worst_ends [list [$path_end slack] [get_full_name [$path_end pin]]]
}
set worst_ends [lrange [lsort -real -index 0 $worst_ends] 0 [expr {$path_count - 1}]]

set listed_ends {}
if {$end_file ne ""} {
    set channel [open $end_file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend listed_ends $line }
    }
    close $channel
}

# --------------------------------------------------------------
# Trace
# --------------------------------------------------------------

proc trace {endpoint rank} {
    set file $::work_dir/path.json
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { set pin [get_ports -quiet $endpoint] }
    if {$pin eq ""} { return [list summary [format "%-4s %s not in this design" $rank $endpoint] detail ""] }
    report_checks -path_delay max -to $pin -format json > $file
    set path [lindex [read_paths $file] 0]
    if {$path eq ""} { return [list summary [format "%-4s %s unconstrained" $rank $endpoint] detail ""] }

    set launch  [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set data    [dict get $path source_path]
    set capture [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]
    set launch_latency  [expr {[llength $launch] ? [dict get [lindex $launch end] arrival] : 0.0}]
    set capture_latency [expr {[llength $capture] ? [dict get [lindex $capture end] arrival] : 0.0}]
    set data_rows [stages $data]
    set start_delay [expr {[dict get [lindex $data 0] arrival] - $launch_latency}]
    set cell_delay [sum_delays $data_rows cell]
    set wire_delay [sum_delays $data_rows wire]
    set length 0.0
    set repair {}
    foreach row $data_rows {
        if {[dict get $row kind] eq "wire" && [dict exists $row net]} {
            set length [expr {$length + [net_length [dict get $row net]]}]
        }
        if {[dict get $row kind] eq "cell" && [flags [dict get $row instance]] ne ""} {
            lappend repair [dict get $row instance]
        }
    }
    set clock_marks {}
    foreach point [concat $launch $capture] {
        if {[dict exists $point instance] && [dict get $point instance] in $::marked} {
            lappend clock_marks [dict get $point instance]
        } elseif {[dict exists $point net] && [net_marked [dict get $point net]]} {
            lappend clock_marks [dict get $point net]
        }
    }
    set clock_marks [lsort -unique $clock_marks]
    set stage_count [llength [lsearch -all -exact [lmap row $data_rows {dict get $row kind}] cell]]

    set summary [format "%-4s %7s %7s %7s %7s %6s %7s %7s %7s %4d %8.1f  %-44s %s" $rank \
        [ns [dict get $path slack]] [ns $launch_latency] [ns $capture_latency] \
        [ns [expr {$capture_latency - $launch_latency}]] [ns [dict get $path crpr]] \
        [ns $start_delay] [ns $cell_delay] [ns $wire_delay] $stage_count $length \
        [dict get $path endpoint] [dict get $path startpoint]]

    set lines {}
    lappend lines [format "Path %s   slack %s ns   group %s" $rank [ns [dict get $path slack]] [dict get $path path_group]]
    lappend lines [format "  %-24s %s" startpoint [dict get $path startpoint]]
    lappend lines [format "  %-24s %s" endpoint [dict get $path endpoint]]
    lappend lines [format "  %-24s %s ns   leaf %s" "launch clock latency" [ns $launch_latency] [leaf $launch]]
    lappend lines [format "  %-24s %s ns   leaf %s" "capture clock latency" [ns $capture_latency] [leaf $capture]]
    lappend lines [format "  %-24s %s" "common clock point" [common_point $launch $capture]]
    lappend lines [format "  %-24s %s ns   crpr %s   setup %s" "data arrival" [ns [dict get $path data_arrival_time]] \
        [ns [dict get $path crpr]] [ns [dict get $path margin]]]
    lappend lines [format "  %-24s %s ns" "required" [ns [dict get $path required_time]]]
    lappend lines [format "  %-24s start %s   cells %s   wires %s ns   %.1f um" "data path delay" \
        [ns $start_delay] [ns $cell_delay] [ns $wire_delay] $length]
    lappend lines [format "  %-24s %s" "repair cells" [expr {[llength $repair] ? [join $repair] : "none"}]]
    lappend lines [format "  %-24s %s" "flagged clock stages" [expr {[llength $clock_marks] ? [join $clock_marks] : "none"}]]
    foreach {title points} [list "launch clock" $launch data $data "capture clock" $capture] {
        if {![llength $points]} continue
        lappend lines "  $title"
        lappend lines [format "    %-58s %-32s %4s %7s %7s %7s %7s %8s  %s" pin cell kind delay arrival slew cap_ff wire_um flags]
        foreach row [stages $points] {
            set instance [expr {[dict exists $row instance] ? [dict get $row instance] : ""}]
            set length ""
            if {[dict get $row kind] eq "wire" && [dict exists $row net]} {
                set length [format %.1f [net_length [dict get $row net]]]
            }
            set cap [expr {[dict exists $row capacitance] ? [format %.1f [expr {[dict get $row capacitance] * 1e15}]] : ""}]
            lappend lines [format "    %-58s %-32s %4s %7s %7s %7s %7s %8s  %s" [dict get $row pin] [dict get $row cell] \
                [dict get $row kind] [ns [dict get $row delay]] [ns [dict get $row arrival]] [ns [dict get $row slew]] \
                $cap $length [string trim "[flags $instance] [expr {$length ne "" && [net_marked [dict get $row net]] ? "moved-net" : ""}]"]]
        }
    }
    return [list summary $summary detail [join $lines \n]]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set header [format "%-4s %7s %7s %7s %7s %6s %7s %7s %7s %4s %8s  %-44s %s" rank slack launch capture skew crpr \
    start cells wires n wire_um endpoint startpoint]

set report [open $out_file w]
puts $report "database     $database"
puts $report "parasitics   $parasitics"
puts $report "constraints  $sdc_files"
puts $report [format "worst setup  %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report ""

set details {}
foreach {title ends} [list "Worst endpoints" [lmap end $worst_ends {lindex $end 1}] "Listed endpoints" $listed_ends] {
    if {![llength $ends]} continue
    puts $report "$title (ns; skew is capture less launch latency, start is the launch pin's clock-to-output)"
    puts $report $header
    set rank 0
    foreach endpoint $ends {
        incr rank
        set label [expr {$title eq "Worst endpoints" ? $rank : "L$rank"}]
        set traced [trace $endpoint $label]
        puts $report [dict get $traced summary]
        if {[dict get $traced detail] ne ""} { lappend details [dict get $traced detail] }
    }
    puts $report ""
}
puts $report [join $details \n\n]
close $report
file delete -force $work_dir
