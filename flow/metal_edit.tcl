# ==============================================================
# metal_edit.tcl   database and net report of a metal-only ECO
# ==============================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

# --------------------------------------------------------------
# Touched nets and layers
# --------------------------------------------------------------

set touched {}
set stream [open $report_dir/touched_nets.txt]
foreach line [split [read $stream] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend touched [string trim $line]
    }
}
close $stream
if {![llength $touched]} {
    error "$report_dir/touched_nets.txt names no net"
}

set metal4_nets {}
if {[info exists ::env(ECO_METAL4_NETS)]} {
    set metal4_nets [regexp -all -inline {\S+} $::env(ECO_METAL4_NETS)]
}
foreach name $metal4_nets {
    if {$name ni $touched} {
        error "ECO_METAL4_NETS names $name, which the patch does not touch"
    }
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set barred {Metal5 TopMetal1 TopMetal2}

# --------------------------------------------------------------
# Wire per layer
# --------------------------------------------------------------

# Lengths are taken along the path centre lines, as the router counts
# them. Patches drawn as rectangles add nothing. A via counts both of
# its metal layers as used.
proc wire_lengths {wire} {
    set lengths [dict create]
    set vias 0
    set used [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            dict set used $layer 1
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            incr vias
            set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            dict set used $bottom 1
            dict set used $top 1
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return [list $lengths $vias [dict keys $used]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------

set rows {}
set faults {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name is not in the layout"
        continue
    }

    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            lappend drivers [pin_name $iterm]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "port [$bterm getName]"
        } else {
            incr loads
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]

    set lengths [dict create]
    set vias 0
    set used {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lassign [wire_lengths $wire] lengths vias used
    }

    set verdict {}
    if {$pins >= 2 && $wire eq "NULL"} {
        lappend verdict "unrouted"
    }
    foreach layer $barred {
        if {$layer in $used} {
            lappend verdict "uses $layer"
        }
    }
    if {$name ni $metal4_nets && "Metal4" in $used} {
        lappend verdict "uses Metal4, which it is not allowed"
    }
    if {[llength $verdict]} {
        lappend faults "$name [join $verdict {, }]"
        set verdict [join $verdict {, }]
    } else {
        set verdict ok
    }

    set row [list $name [expr {[llength $drivers] ? [join $drivers ,] : "-"}] $loads]
    foreach layer $layers {
        set length 0
        if {[dict exists $lengths $layer]} {
            set length [dict get $lengths $layer]
        }
        lappend row [format %.2f [expr {double($length) / $dbu}]]
    }
    lappend row $vias $verdict
    lappend rows $row
}

if {[llength $faults]} {
    set summary "FAIL: [llength $faults] of [llength $touched] changed nets are unrouted or break the layer rules"
} else {
    set allowed [expr {[llength $metal4_nets] ? [join $metal4_nets {, }] : {no net}}]
    set summary "PASS: [llength $rows] changed nets keep off [join $barred {, }], and Metal4 holds $allowed"
}

set stream [open $report_dir/changed_nets.tsv w]
puts $stream "# generated by the metal edit stage from $::env(LAYOUT_DEF)"
puts $stream [join [concat net driver loads [lmap layer $layers {string cat $layer _um}] vias verdict] \t]
foreach row $rows {
    puts $stream [join $row \t]
}
puts $stream "# $summary"
close $stream

foreach fault $faults {
    puts "fault: $fault"
}
utl::report "Metal edit: $summary"
if {[llength $faults]} {
    error "Metal edit: changed nets fail"
}

write_db $::env(ECO_DB)
