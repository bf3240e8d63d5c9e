# ==============================================================
# spare_check.tcl   spare clusters of a final database
# ==============================================================

source [file join [file dirname [info script]] .. flow spare_members.tcl]
source [file join [file dirname [info script]] .. flow spare_use.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

lassign [read_spare_used] used unread
foreach line $unread {
    fault "used list $line"
}

# --------------------------------------------------------------
# Clusters and kinds
# --------------------------------------------------------------

set expected [dict create]
foreach {member cell row inputs} $::spare_members {
    dict set expected $member $cell
}

set clusters [dict create]
set kinds [dict create]
set spare_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    incr placed_cells
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_[0-9]+)_([a-z]+[0-9])$} $name -> prefix member]} {
        fault "$name does not follow the spare naming"
        continue
    }
    dict lappend clusters $prefix $member
    dict incr kinds [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![dict exists $expected $member] || [dict get $expected $member] ne [$master getName]} {
        fault "$name is a [$master getName], not a spare member"
    }
}

set full {}
foreach prefix [lsort [dict keys $clusters]] {
    set missing {}
    foreach member [dict keys $expected] {
        if {$member ni [dict get $clusters $prefix]} { lappend missing $member }
    }
    if {[llength $missing]} {
        fault "$prefix lacks [join $missing {, }]"
    } else {
        lappend full $prefix
    }
}

set spare_cells [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts [format "clusters: %d full of %d, %d cells, %.0f um2, %.2f%% of %d placed cells" \
          [llength $full] [dict size $clusters] $spare_cells $spare_area \
          [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0}] $placed_cells]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "  %-18s %4d" $kind [dict get $kinds $kind]]
}
if {[llength $full] == 0} { fault "no full spare cluster" }

# --------------------------------------------------------------
# Placement record
# --------------------------------------------------------------

# Each line holds a spare's name, cell, place and orientation, and a
# flop's line the clock that it was placed on.
set recorded [dict create]
set recorded_clocks [dict create]
set record [open $::env(SPARE_RECORD)]
while {[gets $record line] >= 0} {
    lassign $line name cell x y orient clock
    dict set recorded $name [list $cell $x $y $orient]
    if {$clock ne ""} { dict set recorded_clocks $name $clock }
}
close $record

# Walks back from a clock pin through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        }
        if {$source eq ""} break
        set net [$source getNet]
    }
    return ""
}

# --------------------------------------------------------------
# Ties, clock pins and open outputs of the unused spares
# --------------------------------------------------------------

set flop_clocks [dict create]
foreach prefix [dict keys $clusters] {
    foreach {member cell row inputs} $::spare_members {
        set name ${prefix}_$member
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $used $name]} continue

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fault "$name/$pin is open"
            } elseif {$pin eq "CLK"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
                    fault "$name/CLK is not on a leaf of the clock tree ([$net getName])"
                }
                set clock [clock_port $iterm]
                dict incr flop_clocks [expr {$clock eq "" ? "no port" : $clock}]
                if {![dict exists $recorded_clocks $name]} {
                    fault "$name has no clock in the placement record"
                } elseif {$clock ne [dict get $recorded_clocks $name]} {
                    fault "$name/CLK is on [expr {$clock eq "" ? "no clock port" : $clock}],\
                        not on [dict get $recorded_clocks $name] as placed"
                }
            }
        }

        set uses [spare_uses $inst]
        if {[llength $uses]} {
            fault "$name is in use and not listed as used: [join $uses {, }]"
        }
    }
}

puts "unused spare flops by clock: [join [lmap {clock count} $flop_clocks {format "%s %d" $clock $count}] {, }]"

# Tie fanout
foreach prefix [dict keys $clusters] {
    foreach {member cell row inputs} $::spare_members {
        if {![dict exists $::spare_tie_outputs $cell] || [dict exists $used ${prefix}_$member]} continue
        set inst [$block findInst ${prefix}_$member]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [dict get $::spare_tie_outputs $cell]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > 8} {
            fault "${prefix}_$member drives [expr {[llength [$net getITerms]] - 1}] pins, over the fanout limit of 8"
        }
    }
}

# --------------------------------------------------------------
# Places against the placement record
# --------------------------------------------------------------

set moved 0
dict for {name place} $recorded {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name was placed and is gone"
        incr moved
        continue
    }
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {$now ne $place} {
        fault "$name was placed as $place and is now $now"
        incr moved
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
}
foreach prefix [dict keys $clusters] {
    foreach member [dict get $clusters $prefix] {
        if {![dict exists $recorded ${prefix}_$member]} { fault "${prefix}_$member is not in the placement record" }
    }
}
puts "placement record: [dict size $recorded] spare cells, $moved moved or removed"

# --------------------------------------------------------------
# Used spares
# --------------------------------------------------------------

# A used spare that is gone or moved has its fault above.
dict for {name entry} $used {
    lassign $entry cell role
    set inst [$block findInst $name]
    if {![dict exists $recorded $name]} {
        fault "$name is listed as used and is not a spare of the placement record"
    } elseif {[lindex [dict get $recorded $name] 0] ne $cell} {
        fault "$name is listed as used as a $cell and was placed as a [lindex [dict get $recorded $name] 0]"
    } elseif {$inst ne "NULL" && ![llength [spare_uses $inst]]} {
        fault "$name is listed as used and is idle, its inputs tied and its outputs unloaded"
    }
    puts [format "  %-18s %-18s %s" $name $cell $role]
}
puts "used spares: [dict size $used]"

# --------------------------------------------------------------
# Reach from every row position
# --------------------------------------------------------------

# Row positions are taken every 5 um. Those under a macro or a hard
# placement blockage hold no cell and are left out.
set centers {}
foreach prefix $full {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach member [dict get $clusters $prefix] {
        set box [[$block findInst ${prefix}_$member] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $prefix]
}

set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set step [expr {5 * $dbu}]
set worst 0.0
set worst_manhattan 0.0
set worst_at ""
set positions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set covered 0
        foreach cover $covers {
            lassign $cover a b c d
            if {$x > $a && $x < $c && $y > $b && $y < $d} { set covered 1; break }
        }
        if {$covered} continue
        incr positions
        set nearest 1e18
        set nearest_manhattan 1e18
        foreach center $centers {
            lassign $center cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            set nearest_manhattan [expr {min($nearest_manhattan, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [format "%.1f %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
        set worst_manhattan [expr {max($worst_manhattan, $nearest_manhattan)}]
    }
}
puts [format "reach: %d row positions, farthest %.1f um from a full cluster at %s (%.1f um along x and y), limit %.0f um" \
          $positions [expr {$worst / $dbu}] $worst_at [expr {$worst_manhattan / $dbu}] $::env(SPARE_REACH)]
if {$worst > $reach} {
    fault [format "a row position at %s is %.1f um from the nearest full cluster" $worst_at [expr {$worst / $dbu}]]
}

# --------------------------------------------------------------
# Spare map
# --------------------------------------------------------------

set map [open $report_dir/spare_map.tsv w]
puts $map "instance\tcell\tx_um\ty_um\torient\tuse"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set use [expr {[dict exists $used $name] ? "used [lindex [dict get $used $name] 1]" : "free"}]
    set box [$inst getBBox]
    puts $map [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $use]
}
close $map

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

set summary [format "%d full clusters, %d spare cells, %d used, farthest row position %.1f um" \
                 [llength $full] $spare_cells [dict size $used] [expr {$worst / $dbu}]]
if {[llength $faults]} {
    puts "FAIL spares: [llength $faults] faults, $summary"
    exit 1
}
puts "PASS spares: $summary, every unused spare tied and unloaded and every unused flop on its clock, none moved"
