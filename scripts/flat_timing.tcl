# ==============================================================
# flat_timing.tcl   flat timing of top and slices, one corner
# ==============================================================

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set report_dir $::env(REPORT_DIR)
set label      "flat timing $mode $corner"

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

read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation -> unannotated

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

set summary [format "setup %.3f ns, hold %.3f ns, boundary %.3f ns, %s, %d unannotated drivers" \
    $setup $hold $boundary_worst [string trim $setup_tns] $unannotated]
set summary_file [open $report_dir/summary.txt w]
puts $summary_file $summary
close $summary_file
if {$setup < 0 || $hold < 0 || $boundary_worst < 0} {
    puts "FAIL $label: $summary"
    exit 1
}
puts "PASS $label: $summary"
