# ==============================================================
# handoff_check_sdc.tcl   stand-alone SDC timed against the project's
# ==============================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set block  [read_block $::env(BLOCK_FILE)]
set design [dict get $block design]
set role   $::env(CHECK_ROLE)
set sdc    $::env(CHECK_SDC)

# --------------------------------------------------------------
# Text of the SDC
# --------------------------------------------------------------

# The project's SDC goes in without its driver lines, as the hand-off
# SDC was written. The hand-off SDC must need nothing from outside.
set file [open $sdc]
set text [read $file]
close $file

if {$role eq "reference"} {
    set lines [lmap line [split $text \n] { if {[regexp {^\s*set_driving_cell\s} $line]} continue; set line }]
    set sdc $::env(CHECK_DIR)/reference.sdc
    set file [open $sdc w]
    puts $file [join $lines \n]
    close $file
} else {
    set outside {}
    foreach line [split $text \n] {
        if {[regexp {^\s*#} $line]} continue
        foreach word {source at_mean_arrival mean_clock_arrival set_driving_cell /opt/signoff} {
            if {[string first $word $line] >= 0} { lappend outside $word }
        }
    }
    verdict [expr {![llength $outside]}] "[file tail $sdc] stands alone, found: [listed [lsort -unique $outside]]"
}

# --------------------------------------------------------------
# Netlist, libraries and parasitics
# --------------------------------------------------------------

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# In the hand-off session any file that the SDC sources is refused, so
# that the sign-off helper can't come in by a path of its own.
if {$role eq "reference"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    rename source ::handoff_source
    proc source {args} { error "the SDC sources [lindex $args end]" }
    set status [catch {read_sdc $sdc} message]
    rename source {}
    rename ::handoff_source source
    verdict [expr {!$status}] "[file tail $sdc] read, error: [expr {$status ? $message : "none"}]"
    verdict [expr {[info commands at_mean_arrival] eq ""}] "no sign-off helper in the session"
}
read_spef $::env(CHECK_SPEF)

# --------------------------------------------------------------
# Measures
# --------------------------------------------------------------

# Clocks, the resolved arrival at each input and the required time at
# each output, each port's slacks, and the worst and total slacks.
set measures {}
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
    set clock [get_clocks $clock]
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    dict set measures "clock [get_property $clock name]" \
        [list period [get_property $clock period] waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }] \
              sources $sources propagated [get_property $clock is_propagated]]
}

dict for {name direction} [dict get $block ports] {
    set port [get_ports $name]
    set times {}
    set kind [expr {$direction eq "input" ? "arrival" : "required"}]
    foreach side {min max} {
        foreach edge {rise fall} {
            lappend times [get_property $port ${kind}_${side}_$edge]
        }
    }
    lappend times [get_property $port slack_max] [get_property $port slack_min]
    dict set measures "port $name" $times
}

with_output_to_variable setup       { report_worst_slack -max -digits 6 }
with_output_to_variable hold        { report_worst_slack -min -digits 6 }
with_output_to_variable setup_total { report_tns -max -digits 6 }
with_output_to_variable hold_total  { report_tns -min -digits 6 }
foreach {key text} [list setup $setup hold $hold setup_total $setup_total hold_total $hold_total] {
    dict set measures "slack $key" [lindex $text end]
    puts "$key [lindex $text end]"
}

if {$role eq "reference"} {
    set file [open $::env(CHECK_DIR)/reference.measures w]
    dict for {key values} $measures { puts $file [list $key $values] }
    close $file
    puts "PASS reference measures of $design: [dict size $measures]"
    exit 0
}

# --------------------------------------------------------------
# Comparison with the project's SDC
# --------------------------------------------------------------

set tolerance $::env(CHECK_TOLERANCE)
set reference {}
set file [open $::env(CHECK_DIR)/reference.measures]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set reference {*}$line }
}
close $file

set differing {}
dict for {key values} $reference {
    if {![dict exists $measures $key]} {
        lappend differing "$key: missing"
        continue
    }
    set ours [dict get $measures $key]
    set flat_reference [concat {*}$values]
    set flat_ours      [concat {*}$ours]
    set same [expr {[llength $flat_reference] == [llength $flat_ours]}]
    foreach a $flat_reference b $flat_ours {
        if {!$same} break
        if {$a eq $b} continue
        set same [expr {[string is double -strict $a] && [string is double -strict $b] &&
                        ![string match -nocase *inf* $a$b] && abs($a - $b) <= $tolerance}]
    }
    if {!$same} { lappend differing "$key: $values against $ours" }
}
foreach key [dict keys $measures] {
    if {![dict exists $reference $key]} { lappend differing "$key: not in the project's SDC" }
}

set counts {}
foreach group {clock port slack} {
    lappend counts "[llength [lsearch -all [dict keys $reference] "$group *"]] ${group}s"
}
verdict [expr {![llength $differing]}] \
    "same as the project's SDC within $tolerance ns over [join $counts {, }]: [llength $differing] differ"
foreach line [lrange $differing 0 19] { puts "    $line" }

finish "stand-alone SDC [file tail $sdc]"
