# ==============================================================
# route_timing.tcl   extraction and timing repair on a routed block
# ==============================================================

# The platform's extraction takes 2 ohm for each via cut, against 20 in
# the kit's technology LEF, and read the clock latency through the
# landed trunks' via stacks up to 0.16 ns short at the fast corner. The
# layout is therefore extracted with the kit's own rules and via
# resistances, and each corner scales the capacitance as sign-off's
# corner parasitics do (1.12 at the slow corner, 0.88 at the fast one).

# --------------------------------------------------------------
# Extraction
# --------------------------------------------------------------

proc kit_via_resistances {} {
    set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set ohms [dict create]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> value]} {
            dict set ohms $layer $value
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $lef
    if {![dict size $ohms]} {
        utl::error FLW 910 "No via resistance found in the kit's technology LEF"
    }
    return $ohms
}

# Extracts the routed block and reads one scaled copy for each corner.
proc extract_corners {dir} {
    file mkdir $dir
    set tech [ord::get_db_tech]
    set kept [dict create]
    dict for {name ohms} [kit_via_resistances] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} continue
        dict set kept $name [$layer getResistance]
        $layer setResistance $ohms
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 nominal
        set ::extraction_corner nominal
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $dir/nominal.spef
    dict for {name ohms} $kept {
        [$tech findLayer $name] setResistance $ohms
    }

    set channel [open $dir/nominal.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 911 "$dir/nominal.spef gives no capacitance unit of 1 PF"
        }
        set channel [open $dir/$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $dir/$corner.spef
    }
}

# Worst setup and hold slack over both corners, in ns
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e9)}]
        set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e9)}]
    }
    return [list $setup $hold]
}

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Setup and hold repair on the routed block. Cells that were there
# before are held while the new and resized ones are legalized, and
# every net whose pins changed or moved is routed again. Returns the
# number of new or changed cells.
proc repair_routed_timing {setup_margin hold_margin report} {
    set block [ord::get_db_block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    global_route -start_incremental
    if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
        source $::env(REPAIR_SETTINGS_TCL)
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] ||
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "Timing repair: [llength $changed] new or changed cells, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
        incr rounds
    }
    return [llength $changed]
}
