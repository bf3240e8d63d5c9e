# ==============================================================
# top_eco.tcl   slew, trunk and timing repair on the routed top
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set grade    $::env(GRADE_DIR)
set sram     RM_IHPSG13_1P_256x48_c2_bm_bist

# --------------------------------------------------------------
# Corners and design
# --------------------------------------------------------------

define_corners slow fast
foreach library [list $grade/sg13g2_stdcell_aged_slow_1p08V_125C.lib $grade/${sram}_aged_slow_1p08V_125C.lib \
                     $::env(SLICE_LIB)] {
    read_liberty -corner slow $library
}
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib \
                     $::env(SLICE_FAST_LIB)] {
    read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

source [file join [file dirname [info script]] route_timing.tcl]

# Sign-off's own extraction is read where it was made from this
# database. An older one names nets that may have changed since, so the
# layout is then extracted here with the platform's rules.
set spef_dir   $::env(ECO_SPEF_DIR)
set slow_spef  $spef_dir/aged_slow_1p08V_125C.spef
set fast_spef  $spef_dir/fast_1p32V_m40C.spef
set db_time    [file mtime $::env(LAYOUT_DB)]
if {[file exists $slow_spef] && [file exists $fast_spef] &&
    [file mtime $slow_spef] > $db_time && [file mtime $fast_spef] > $db_time} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    utl::report "Parasitics from $spef_dir"
} else {
    extract_corners $::env(REPORT_DIR)/parasitics_before
    utl::report "Parasitics extracted with the kit's rules"
}

proc report_slack {stage} {
    foreach scene [sta::scenes] {
        utl::report [format "%s %s: setup %.3f ns, hold %.3f ns" $stage [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}

report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/limits_before.rpt
report_slack before

# --------------------------------------------------------------
# Cells and nets before the edits
# --------------------------------------------------------------

set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
    }
}
remove_fillers

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# --------------------------------------------------------------
# Slew and load repair
# --------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# --------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------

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

# --------------------------------------------------------------
# Nets to reroute
# --------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    }
}
set touched [dict create]
foreach inst $moved {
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

# The router left a few trunk nets partly at minimum width. Their wire
# is drawn again from the start, so that the rule's width and layers
# come back.
set trunks_off {}
set clock_report [open $::env(ECO_CLOCK_REPORT)]
foreach line [split [read $clock_report] \n] {
    if {[lindex $line end] eq "OFF"} {
        lappend trunks_off [lindex $line 0]
    }
}
close $clock_report
foreach name $trunks_off {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::warn FLW 1 "Clock trunk $name is not in the design"
        continue
    }
    dict set touched $name $net
}
if {[info exists ::env(ECO_ROUTE_TCL)]} {
    source $::env(ECO_ROUTE_TCL)
}

set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::report "ECO: [llength $moved] new or changed cells, [dict size $touched] nets to reroute ($cleared with wire),\
    clock trunks [join $trunks_off {, }]"

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}

# --------------------------------------------------------------
# Trunk landing and timing repair
# --------------------------------------------------------------

source [file join [file dirname [info script]] route_closure.tcl]

# --------------------------------------------------------------
# Slice clock entries
# --------------------------------------------------------------

source [file join [file dirname [info script]] top_slice_clock_entry.tcl]
land_slice_clock_entries $::env(REPORT_DIR)
clear_slice_clock_entries

# --------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(ECO_DB)

# --------------------------------------------------------------
# Limits and slack after the ECO
# --------------------------------------------------------------

extract_corners $::env(REPORT_DIR)/parasitics_after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/limits_after.rpt
report_slack after
