# ==============================================================
# top_check_floorplan.tcl   placed top against floorplan and scan targets
# ==============================================================

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

set aspect_range     {1.98 2.02}
set channel_max      50.0
set slice_master     nbldpc_slice
set sram_master      RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_orientation R0
set middle_share     0.05
set pin_register_reach  200.0
set port_register_reach 60.0
set chain_count      6
set chain_max        1000
set top_signal_layer Metal5
set supply_pin_layer TopMetal2

set failures 0
proc verdict {ok item detail} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# --------------------------------------------------------------
# Layout, flow settings and pin order
# --------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set settings {}
set file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

source [file join [file dirname [info script]] top_pin_order.tcl]
set order [dict map {edge segments} [read_pin_order $::env(TOP_PIN_ORDER)] {concat {*}$segments}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    aspect [format "%.3f (die %.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]

set slices {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $slice_master} {
        lappend slices [list [$inst getName] $inst]
    } elseif {[$master getName] eq $sram_master} {
        lappend srams [list [$inst getName] $inst]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
set srams  [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# --------------------------------------------------------------
# Slice row and channels
# --------------------------------------------------------------

verdict [expr {[llength $slices] == 4}] slice_count "[llength $slices] of $slice_master"

set xs [lmap inst $slices {[$inst getBBox] xMin}]
verdict [expr {$xs eq [lsort -integer $xs]}] slice_order "west to east: [join [lmap inst $slices {$inst getName}] {, }]"

set south [lmap inst $slices {expr {[[$inst getBBox] yMin] == [$core yMin] ? [continue] : [$inst getName]}}]
set turned [lmap inst $slices {expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]}}]
verdict [expr {![llength $south] && ![llength $turned]}] slice_row \
    "[expr {4 - [llength $south]}] of 4 on the core's south edge, [expr {4 - [llength $turned]}] in R0 (ports north)"

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
for {set index 0} {$index < [llength $slices] - 1} {incr index} {
    set west_box [[lindex $slices $index] getBBox]
    set east_box [[lindex $slices [expr {$index + 1}]] getBBox]
    set left   [$west_box xMax]
    set right  [$east_box xMin]
    set bottom [$core yMin]
    set top    [expr {min([$west_box yMax], [$east_box yMax])}]
    set width  [um [expr {$right - $left}]]

    set covered 0
    foreach box $blockages {
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            incr intruders
        }
    }
    verdict [expr {$width <= $channel_max && $covered && !$intruders}] channel_$index \
        [format "%.2f um, %s, %d cells inside" $width [expr {$covered ? "blocked" : "not blocked"}] $intruders]
}

# --------------------------------------------------------------
# Channel-store row
# --------------------------------------------------------------

verdict [expr {[llength $srams] == 4}] sram_count "[llength $srams] of $sram_master"

set orientations [lsort -unique [lmap inst $srams {$inst getOrient}]]
verdict [expr {$orientations eq $sram_orientation}] sram_orientation "$orientations (pin edges face south in R0)"

set slice_top [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set rows [lsort -unique [lmap inst $srams {[$inst getBBox] yMin}]]
set xs [lmap inst $srams {[$inst getBBox] xMin}]
verdict [expr {[llength $rows] == 1 && $rows > $slice_top && $xs eq [lsort -integer $xs]}] sram_row \
    [format "one row %.2f um above the slices, west to east by name" [um [expr {[lindex $rows 0] - $slice_top}]]]

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return "" }
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

set counts {}
foreach edge {north west} {
    set names {}
    foreach bus [dict get $order $edge] { lappend names {*}[bus_bits $block $bus] }
    set off_edge {}
    set positions {}
    foreach name $names {
        set box [pin_box $block $name]
        if {$box eq ""} {
            lappend off_edge $name
            continue
        }
        if {$edge eq "north"} {
            if {[$box yMax] != [$die yMax]} { lappend off_edge $name }
            lappend positions [$box xMin]
        } else {
            if {[$box xMin] != [$die xMin]} { lappend off_edge $name }
            lappend positions [expr {-[$box yMin]}]
        }
    }
    dict set counts $edge [expr {[llength $names] - [llength $off_edge]}]
    verdict [expr {![llength $off_edge]}] pin_side_$edge "[llength $names] pins, [llength $off_edge] off the edge [lrange $off_edge 0 3]"
    set sorted [expr {$positions eq [lsort -integer -unique $positions]}]
    verdict $sorted pin_order_$edge [expr {$edge eq "north" ? "west to east as written" : "north to south as written"}]
}

set signal_count [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
set listed [tcl::mathop::+ {*}[dict values $counts]]
verdict [expr {$listed == $signal_count}] pin_count "north [dict get $counts north], west [dict get $counts west], of $signal_count signal pins"

set clock_box [pin_box $block clk_core]
if {$clock_box ne ""} {
    set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    verdict [expr {$offset <= $middle_share}] clock_pin [format "clk_core %.1f %% of the width from the middle" [expr {100 * $offset}]]
}

set supply_layers {}
set supply_edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
            if {[$box xMin] == [$die xMin]} { dict set supply_edges west 1 }
            if {[$box xMax] == [$die xMax]} { dict set supply_edges east 1 }
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq $supply_pin_layer && [llength [dict keys $supply_edges]] == 2}] supply_pins \
    "on [dict keys $supply_layers], reaching the [join [lsort [dict keys $supply_edges]] { and }] edges"

# --------------------------------------------------------------
# Boundary registers
# --------------------------------------------------------------

# The registers that a net reaches at D or Q, through repair buffers,
# inverters and hold delay cells.
proc net_registers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D Q}} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $found
}

set worst_offset 0.0
set pin_registers 0
foreach bus [dict get $order north] {
    foreach name [bus_bits $block $bus] {
        set box [pin_box $block $name]
        if {$box eq ""} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        foreach inst [net_registers [[$block findBTerm $name] getNet]] {
            set offset [um [expr {abs([[$inst getBBox] xMin] - $x)}]]
            set worst_offset [expr {max($worst_offset, $offset)}]
            incr pin_registers
        }
    }
}
verdict [expr {$pin_registers > 0 && $worst_offset <= $pin_register_reach}] pin_registers \
    [format "%d registers at the north pins, at most %.0f um aside" $pin_registers $worst_offset]

foreach slice $slices {
    set box [$slice getBBox]
    set strays 0
    set count 0
    foreach iterm [$slice getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk_core|rst_core_n|scan_)} [[$iterm getMTerm] getName]]} continue
        foreach inst [net_registers [$iterm getNet]] {
            set cell [$inst getBBox]
            incr count
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
                [$cell yMin] < [$box yMax] || [um [expr {[$cell yMax] - [$box yMax]}]] > $port_register_reach} {
                incr strays
            }
        }
    }
    verdict [expr {$count > 0 && !$strays}] [$slice getName]_ports \
        [format "%d port registers, %d beyond %.0f um above the slice" $count $strays $port_register_reach]
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# Follows a scan net through repair buffers, inverters, hold delay cells
# and the lockup latch to the next flop's SCD pin or to the chain's scan
# output.
proc chain_step {net end_net} {
    set nets [list $net]
    set next ""
    set at_end 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq $end_net} { set at_end 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                set next $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $next $at_end
}

set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        verdict 0 chain_$chain "scan_in or scan_out is missing or unconnected"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set fault ""
    while {$fault eq ""} {
        lassign [chain_step $net [$scan_out getNet]] next at_end
        if {$next eq ""} {
            if {!$at_end} { set fault ", does not reach scan_out" }
            break
        }
        if {[dict exists $chained [$next getName]]} { set fault ", [$next getName] twice" }
        dict set chained [$next getName] $chain
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { set fault ", [$next getName] drives nothing" }
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        set fault ", ends on a synchronizer's first stage"
    }
    verdict [expr {$fault eq "" && $length > 0 && $length <= $chain_max}] chain_$chain "$length flops$fault"
}

# Spare flops (spare_*) stay off the chains, so that the chain lengths
# hold. A metal-only change that uses one rewires a chain to scan it.
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr scan_flops
}
verdict [expr {$scan_flops > 0 && [dict size $chained] == $scan_flops}] chain_cover \
    "[dict size $chained] of $scan_flops scan flops in chains, $spare_flops spare flops left out"

set plain_flops [llength [lmap inst $cells {expr {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
verdict [expr {$plain_flops == 0}] full_scan "$plain_flops flip-flops without scan"

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set flow_top  [dict get $settings MAX_ROUTING_LAYER]
set flow_low  [dict get $settings MIN_ROUTING_LAYER]
set flow_level [expr {[$tech findLayer $flow_top] eq "NULL" ? 99 : [[$tech findLayer $flow_top] getRoutingLevel]}]
verdict [expr {$flow_level == $top_level}] signal_layers "flow routes $flow_low to $flow_top, limit $top_signal_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above $top_signal_layer"

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

if {$failures} {
    puts "floorplan check: $failures targets missed"
    exit 1
}
puts "floorplan check: all targets met"
