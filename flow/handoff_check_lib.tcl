# ==============================================================
# handoff_check_lib.tcl   timing view read back against the block
# ==============================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set block   [read_block $::env(BLOCK_FILE)]
set design  [dict get $block design]
set library $::env(CHECK_LIB)
set corner  $::env(CHECK_CORNER)

read_liberty $library

set cell [sta::find_liberty_cell $design]
verdict [expr {$cell ne "NULL" && $cell ne ""}] "[file tail $library]: cell $design"
if {$cell eq "NULL" || $cell eq ""} { finish "timing view $design $corner" }

set name [get_property [get_property $cell library] name]
verdict [expr {$name eq "${design}_$corner"}] "library $name, ${design}_$corner expected"

# A view written with another corner's libraries loaded carries that
# corner's nominal voltage and temperature.
regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts hundredths minus degrees
set voltage     $volts.$hundredths
set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
set file [open $library]
set head [read $file 20000]
close $file
set nominal_voltage     [expr {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> value] ? $value : "none"}]
set nominal_temperature [expr {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> value] ? $value : "none"}]
verdict [expr {[string is double -strict $nominal_voltage] && [string is double -strict $nominal_temperature] &&
               abs($nominal_voltage - $voltage) < 0.001 && abs($nominal_temperature - $temperature) < 0.1}] \
    "nominal $nominal_voltage V and $nominal_temperature C, $voltage V and $temperature C expected"

# --------------------------------------------------------------
# Clocks and constants of the mode
# --------------------------------------------------------------

# The functional SDC names the clock ports, which get width and
# period checks, and the ports held by case analysis, which have no arc.
set clocks    {}
set constants {}
set file [open $::env(CHECK_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} { lappend clocks $port }
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} { lappend constants $port }
}
close $file
verdict [expr {[llength $clocks] > 0}] "clock ports from the SDC: $clocks"

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set found {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bus] || [$port is_bundle]} continue
    dict set found [$port name] [sta::liberty_port_direction $port]
}
$iterator finish

set expected [dict get $block ports]
set missing {}
set wrong   {}
dict for {port direction} $expected {
    if {![dict exists $found $port]} {
        lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
        lappend wrong "$port [dict get $found $port]"
    }
}
set extra [lmap port [dict keys $found] { if {[dict exists $expected $port]} continue; set port }]

verdict [expr {![llength $missing]}] "pins: [dict size $found] of [dict size $expected] ports, missing: [listed $missing]"
verdict [expr {![llength $extra]}] "pins not in the block: [listed $extra]"
verdict [expr {![llength $wrong]}] "pin directions as in the block, differing: [listed $wrong]"

# --------------------------------------------------------------
# Arcs
# --------------------------------------------------------------

set delays {}
set checks {}
foreach arcs [$cell timing_arc_sets] {
    set to   [[$arcs to] name]
    set role [$arcs role]
    if {$role in {setup hold recovery removal width period}} {
        dict lappend checks $to $role
    } elseif {[string match *clock\ tree* $role]} {
        continue
    } else {
        dict lappend delays $to $role
    }
}

set no_delay {}
set no_check {}
dict for {port direction} $expected {
    if {$direction eq "output" && ![dict exists $delays $port]} { lappend no_delay $port }
    if {$direction ne "input" || $port in $constants} continue
    set roles [expr {[dict exists $checks $port] ? [dict get $checks $port] : {}}]
    if {$port in $clocks} {
        if {"width" ni $roles} { lappend no_check $port }
    } elseif {"setup" ni $roles && "recovery" ni $roles} {
        lappend no_check $port
    }
}

verdict [expr {![llength $no_delay]}] "outputs with a delay arc, without: [listed $no_delay]"
verdict [expr {![llength $no_check]}] "inputs with a setup or width check, without: [listed $no_check]"

finish "timing view $design $corner"
