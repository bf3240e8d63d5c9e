# ==============================================================
# check_floorplan.tcl   placed slice against floorplan and scan targets
# ==============================================================

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

# Utilization is read on the final database at 45.5 to 46.5%. The tree,
# hold cells and repairs after placement add 3.25% to the placed cell
# area of the release outline at 6.666 ns, so the placed layout that CI
# checks gets that band divided by 1.0325.
set aspect_range      {1.39 1.41}
set utilization_bands {placed {44.1 45.0} final {45.5 46.5}}
set utilization_range [dict get $utilization_bands $::env(FLOORPLAN_STAGE)]
set side_gap_min      40.0
set channel_min       40.0
set halo_min          10.0
set sram_master       RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_orientations {MX R0 MX}
set pin_groups        {{clk_core rst_core_n} {chk_*} {rd_*} {wr_*} {scan_*}}
set chain_count       6
set chain_max         1000
set top_signal_layer  Metal4
set supply_pin_layer  TopMetal1

set failures 0
proc verdict {ok item detail} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# --------------------------------------------------------------
# Layout and flow settings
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

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0} { set core $die }

# --------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------

set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    aspect [format "%.3f (die %.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend macros [list [$inst getName] $inst] }
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
    utilization [format "%.2f %% of the %s band (%.0f um2 of cells in %.0f um2)" $utilization $::env(FLOORPLAN_STAGE) $cell_area $free_area]

# --------------------------------------------------------------
# Edge-store SRAMs
# --------------------------------------------------------------

set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
verdict [expr {[llength $macros] == 3}] sram_count "[llength $macros] of $sram_master"

set orientations [lmap inst $macros {$inst getOrient}]
verdict [expr {$orientations eq $sram_orientations}] sram_orientation \
    "SRAM 0 to 2: $orientations (pins face north in MX)"

set heights [lmap inst $macros {[$inst getBBox] yMin}]
set stacked [expr {[llength $macros] == 3 && [lindex $heights 0] > [lindex $heights 1] && [lindex $heights 1] > [lindex $heights 2]}]
verdict $stacked sram_stack "SRAM 0 above SRAM 1 above SRAM 2"

if {$stacked} {
    set channel [um [expr {[[[lindex $macros 1] getBBox] yMin] - [[[lindex $macros 2] getBBox] yMax]}]]
    verdict [expr {$channel >= $channel_min}] sram_channel [format "%.1f um between SRAM 1 and SRAM 2" $channel]
}

foreach inst $macros {
    set box [$inst getBBox]
    set gap [um [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]]
    verdict [expr {$gap >= $side_gap_min}] side_gap [format "%.1f um beside %s" $gap [$inst getName]]

    set halo [$inst getHalo]
    set halo_width [expr {$halo eq "NULL" ? 0.0 : [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]}]
    set intruders 0
    set keep_out [list [expr {[$box xMin] - $halo_width * $dbu}] [expr {[$box yMin] - $halo_width * $dbu}] \
                       [expr {[$box xMax] + $halo_width * $dbu}] [expr {[$box yMax] + $halo_width * $dbu}]]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [lindex $keep_out 2] && [$cell_box xMax] > [lindex $keep_out 0] &&
            [$cell_box yMin] < [lindex $keep_out 3] && [$cell_box yMax] > [lindex $keep_out 1]} {
            incr intruders
        }
    }
    verdict [expr {$halo_width >= $halo_min && $intruders == 0}] halo \
        [format "%.1f um round %s, %d cells inside" $halo_width [$inst getName] $intruders]
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set off_north {}
set group_spans {}
foreach group $pin_groups {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![llength [lmap pattern $group {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} {
            lappend off_north $name
            continue
        }
        set box [lindex [$pin getBoxes] 0]
        if {[$box yMax] != [$die yMax]} { lappend off_north $name }
        lappend xs [$box xMin]
    }
    lappend group_spans [expr {[llength $xs] ? [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : {0 0}}]
}
verdict [expr {![llength $off_north]}] pin_side "[llength $off_north] signal pins off the north edge [lrange $off_north 0 3]"

set in_order 1
for {set index 1} {$index < [llength $group_spans]} {incr index} {
    if {[lindex $group_spans $index 0] <= [lindex $group_spans [expr {$index - 1}] 1]} { set in_order 0 }
}
verdict $in_order pin_order "west to east: clock and reset, chk_, rd_, wr_, scan"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
}
verdict [expr {[dict keys $supply_layers] eq $supply_pin_layer}] supply_pins "on [dict keys $supply_layers]"

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# Follows a scan net through the buffers, inverters and hold delay cells
# that repair put on it, to the next flop's SCD pin or to the chain's
# scan output.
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
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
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
verdict [expr {$flow_level <= $top_level}] signal_layers "flow routes $flow_low to $flow_top, limit $top_signal_layer"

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
