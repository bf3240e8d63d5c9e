# ==============================================================
# flat_timing.tcl   flat timing of top and slices, one corner
# ==============================================================

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set report_dir $::env(REPORT_DIR)
set label      "flat timing $mode $corner"
if {[info exists ::env(NBLDPC_CORE_PERIOD)]} {
    append label " at $::env(NBLDPC_CORE_PERIOD) ns"
}

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

set slices [split $::env(SLICE_INSTANCES)]
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(SLICE_NETLIST) $::env(SLICE_SPEF)]
foreach input $inputs {
    if {![file readable $input] || [file size $input] == 0} {
        puts "FAIL $label: $input is missing or unreadable"
        exit 1
    }
}
file mkdir $report_dir

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {[catch {link_design nbldpc_top} message] || [llength [get_cells -quiet [lindex $slices 0]/*]] == 0} {
    puts "FAIL $label: the slice netlist does not link under the top ($message)"
    exit 1
}

# --------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------

# The port delays count from the mean clock arrival at the top's own
# registers, as in the top's sign-off session. The slices' registers
# are hidden from that mean while the SDC is read, because flat they
# would move the reference pin into a slice.
rename all_registers all_registers_flat
proc all_registers {args} {
    set kept {}
    foreach object [all_registers_flat {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] ni $::slices} {
            lappend kept $object
        }
    }
    return $kept
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# Each slice's port nets are added to the parasitics of the top's nets
# at the slice pins, so a flat net holds the wire of both levels.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# --------------------------------------------------------------
# Annotation
# --------------------------------------------------------------

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set found [dict create]
set listed [dict create unannotated {} partial {}]
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend listed $section $name
    }
}
foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
        puts "FAIL $label: the $section drivers of the annotation report could not be read"
        exit 1
    }
}

# A driver without loads has no wire at either level and stays out of
# the verdict. Every other driver must be annotated up to all its loads.
set without_wire [dict create]
set routed_unannotated 0
set drivers [open $report_dir/unannotated.txt w]
puts $drivers "driver\tcell\tloads\tkind"
foreach section {unannotated partial} {
    foreach name [dict get $listed $section] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set cell [get_property [$pin instance] ref_name]
            set tie [expr {[llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]] == 0}]
        } else {
            set pin [get_ports -quiet $name]
            set cell port
            set tie 0
        }
        if {$pin eq ""} {
            puts "FAIL $label: driver $name of the annotation report is not in the netlist"
            exit 1
        }
        set loads [expr {[llength [get_fanout -from $pin -pin_levels 1 -flat]] - 1}]
        if {$section eq "partial"} {
            set kind "partially annotated"
        } elseif {$loads > 0} {
            set kind "routed, no parasitics"
        } elseif {$cell eq "port"} {
            set kind "unused input port"
        } elseif {$tie} {
            set kind "unconnected tie cell"
        } else {
            set kind "unconnected output"
        }
        if {$section eq "partial" || $loads > 0} {
            incr routed_unannotated
        } else {
            dict incr without_wire $kind
        }
        puts $drivers "$name\t$cell\t$loads\t$kind"
    }
}
close $drivers

# --------------------------------------------------------------
# Boundary nets
# --------------------------------------------------------------

# Each flat net through a slice pin is made of the top's SPEF net and
# the slice's port net. Both parts must be there, their resistors must
# join at the slice pin and reach every pin of both, and the flat net
# must carry the sum of their total capacitances.
set flat_nets  [dict create]
set top_wanted [dict create]
set port_wanted [dict create]
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set net   [get_full_name [get_nets -of_objects $pin]]
        set port  [string range [get_full_name $pin] [string length $slice/] end]
        set inner [string range [get_full_name [[$pin term] net]] [string length $slice/] end]
        dict lappend flat_nets $net [list $slice $port $inner]
        dict set top_wanted [string map {\\ {}} $net] 1
        dict set port_wanted [string map {\\ {}} $inner] 1
    }
}

# Node names resolved through the name map, escapes dropped
proc spef_name {names token} {
    set delimiter [string last : $token]
    set head [expr {$delimiter < 0 ? $token : [string range $token 0 $delimiter-1]}]
    if {[dict exists $names $head]} {
        set head [dict get $names $head]
    }
    set head [string map {\\ {}} $head]
    return [expr {$delimiter < 0 ? $head : "$head:[string range $token $delimiter+1 end]"}]
}

# Total capacitance in pF, connections and resistors of the wanted nets.
# The corners differ in the capacitance unit of their SPEF files.
proc spef_nets {file wanted} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT (\S+) (PF|FF)$} $text -> scale unit] || ![string is double -strict $scale]} {
        puts "FAIL $::label: $file gives no capacitance unit"
        exit 1
    }
    if {$unit eq "FF"} {
        set scale [expr {$scale * 1e-3}]
    }
    set names [dict create]
    foreach {- index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
        dict set names $index $name
    }

    set nets [dict create]
    foreach block [lrange [split [string map [list "\n*D_NET " \x01] $text] \x01] 1 end] {
        set lines [split $block \n]
        if {![regexp {^(\S+) (\S+)} [lindex $lines 0] -> net cap] || ![string is double -strict $cap]} {
            puts "FAIL $::label: unparsed net header in $file: [lindex $lines 0]"
            exit 1
        }
        set net [spef_name $names $net]
        if {![dict exists $wanted $net]} continue
        set pins {}
        set resistors {}
        set section ""
        foreach line [lrange $lines 1 end] {
            if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section] || [string trim $line] eq ""} continue
            if {$section eq "CONN" && [regexp {^\*([PIN]) (\S+)} $line -> kind node]} {
                if {$kind ne "N"} {
                    lappend pins [spef_name $names $node]
                }
            } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) \S+} $line -> from to]} {
                lappend resistors [spef_name $names $from] [spef_name $names $to]
            } elseif {$section ne "CAP"} {
                puts "FAIL $::label: unparsed line of net $net in $file: $line"
                exit 1
            }
        }
        dict set nets $net [dict create cap [expr {$cap * $scale}] pins $pins resistors $resistors]
    }
    return $nets
}

set top_nets   [spef_nets $::env(TOP_SPEF) $top_wanted]
set slice_nets [spef_nets $::env(SLICE_SPEF) $port_wanted]

set stitch [open $report_dir/boundary_nets.tsv w]
puts $stitch "net\tslice_pins\ttop_pf\tslices_pf\tflat_pf\tjoined\tstitched"
set unstitched 0
dict for {net ends} $flat_nets {
    # Nodes of both parts, the slice pin shared by both
    set parts [list top [string map {\\ {}} $net] $top_nets {}]
    foreach end $ends {
        lassign $end slice port inner
        lappend parts $slice [string map {\\ {}} $inner] $slice_nets $port
    }
    set present 1
    set top 0.0
    set slice_sum 0.0
    set pins {}
    set neighbours [dict create]
    foreach {level name nets port} $parts {
        if {![dict exists $nets $name]} {
            set present 0
            continue
        }
        set part [dict get $nets $name]
        if {$level eq "top"} {
            set top [dict get $part cap]
        } else {
            set slice_sum [expr {$slice_sum + [dict get $part cap]}]
        }
        set key [dict create]
        foreach node [concat [dict get $part pins] [dict get $part resistors]] {
            set instance [string range $node 0 [string last : $node]-1]
            if {$level eq "top" && $instance in $slices} {
                dict set key $node $instance/[string range $node [string length $instance:] end]
            } elseif {$level ne "top" && $node eq $port} {
                dict set key $node $level/$port
            } else {
                dict set key $node "$level $node"
            }
        }
        foreach node [dict get $part pins] {
            lappend pins [dict get $key $node]
        }
        foreach {from to} [dict get $part resistors] {
            dict lappend neighbours [dict get $key $from] [dict get $key $to]
            dict lappend neighbours [dict get $key $to] [dict get $key $from]
        }
    }

    set reached [dict create [lindex $pins 0] 1]
    set queue [list [lindex $pins 0]]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        foreach next [expr {[dict exists $neighbours $node] ? [dict get $neighbours $node] : {}}] {
            if {![dict exists $reached $next]} {
                dict set reached $next 1
                lappend queue $next
            }
        }
    }
    set joined [expr {$present && [llength $pins] > 0}]
    foreach pin $pins {
        if {![dict exists $reached $pin]} {
            set joined 0
        }
    }

    set expected [expr {$top + $slice_sum}]
    set flat [expr {[[get_nets $net] wire_capacitance [sta::cmd_corner] max] * 1e12}]
    set stitched [expr {$joined && abs($flat - $expected) <= 1e-5 + 1e-4 * $expected}]
    if {!$stitched} {
        incr unstitched
    }
    puts $stitch [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%s\t%s" $net [join [lmap end $ends {join [lrange $end 0 1] /}] ,] \
        $top $slice_sum $flat [expr {$joined ? "yes" : "no"}] [expr {$stitched ? "yes" : "no"}]]
}
close $stitch

# --------------------------------------------------------------
# Whole design
# --------------------------------------------------------------

proc worst_slack {delay args} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

set setup [worst_slack max]
set hold  [worst_slack min]
with_output_to_variable setup_tns {report_tns -digits 3}

set paths [open $report_dir/worst.rpt w]
foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 3}
    puts $paths $text
}
close $paths

# --------------------------------------------------------------
# Boundary paths
# --------------------------------------------------------------

set top_registers {}
set slice_registers [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    if {$owner in $slices} {
        dict lappend slice_registers $owner $cell
    } else {
        lappend top_registers $cell
    }
}

set boundary [open $report_dir/boundary.rpt w]
set table    [open $report_dir/boundary.tsv w]
puts $table "slice\tdirection\tsetup_ns\thold_ns"
set boundary_worst 1e9
foreach slice $slices {
    foreach direction {inward outward} {
        if {$direction eq "inward"} {
            set ends [list -from $top_registers -to [dict get $slice_registers $slice]]
        } else {
            set ends [list -from [dict get $slice_registers $slice] -to $top_registers]
        }
        set slacks {}
        foreach delay {max min} {
            set slack [worst_slack $delay {*}$ends]
            lappend slacks $slack
            set boundary_worst [expr {min($boundary_worst, $slack)}]
            with_output_to_variable text {report_checks -path_delay $delay {*}$ends -format full_clock_expanded -digits 3}
            puts $boundary "==== $slice $direction [expr {$delay eq "max" ? "setup" : "hold"}]\n$text"
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f" $slice $direction {*}$slacks]
    }
}
close $boundary
close $table

# --------------------------------------------------------------
# Clock arrival at every register
# --------------------------------------------------------------

# Each flop's latency is taken midway between its early and late
# arrival. Macros and clock gates are left out, as no sinks of the tree.
# A register is on the boundary where it launches into or captures from
# a slice data port on either side.
set data_ports {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {![regexp {/(clk_|rst_|scan_)} [get_full_name $pin]]} {
            lappend data_ports $pin
        }
    }
}
set inward  [get_pins -filter "direction == input" $data_ports]
set outward [get_pins -filter "direction == output" $data_ports]
set on_boundary [dict create]
foreach pin [concat [get_fanin -to $inward -startpoints_only] [get_fanin -to $outward -startpoints_only] \
        [get_fanout -from $inward -endpoints_only] [get_fanout -from $outward -endpoints_only]] {
    set name [get_full_name $pin]
    dict set on_boundary [string range $name 0 [string last / $name]-1] 1
}

set latency [open $report_dir/latency.tsv w]
puts $latency "mode\tcorner\tclock\tperiod_ns\tlevel\tboundary\tpin\tlatency_ns"
foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} continue
        set owner [lindex [split $name /] 0]
        set level [expr {$owner in $slices ? $owner : "top"}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        puts $latency [format "%s\t%s\t%s\t%.4f\t%s\t%d\t%s\t%.4f" $mode $corner [get_name $clock] $period $level \
            [dict exists $on_boundary [get_full_name $cell]] $name [expr {($early + $late) / 2.0}]]
    }
}
close $latency

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

set kinds [join [lmap {kind count} $without_wire {format "%d %s" $count $kind}] ", "]
set summary [format "setup %.3f ns, hold %.3f ns, boundary %.3f ns, %s, %d drivers without wire%s, %d routed drivers unannotated, %d of %d boundary nets unstitched" \
    $setup $hold $boundary_worst [string trim $setup_tns] [tcl::mathop::+ 0 {*}[dict values $without_wire]] \
    [expr {$kinds eq "" ? "" : " ($kinds)"}] $routed_unannotated $unstitched [dict size $flat_nets]]
set summary_file [open $report_dir/summary.txt w]
puts $summary_file $summary
close $summary_file
if {$setup < 0 || $hold < 0 || $boundary_worst < 0 || $routed_unannotated > 0 || $unstitched > 0} {
    puts "FAIL $label: $summary"
    exit 1
}
puts "PASS $label: $summary"
