# ==============================================================
# handoff_check_netlist.tcl   netlist with supplies read back
# ==============================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set block_file [read_block $::env(BLOCK_FILE)]
set design     [dict get $block_file design]
set netlist    $::env(CHECK_NETLIST)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
verdict [expr {[llength [$block getInsts]] > 0}] "[file tail $netlist]: [llength [$block getInsts]] instances"

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

set expected [dict merge [dict get $block_file ports] [dict get $block_file supplies]]
set found {}
foreach term [$block getBTerms] {
    dict set found [$term getName] [string tolower [$term getIoType]]
}

set missing {}
set wrong   {}
dict for {name direction} $expected {
    if {![dict exists $found $name]} {
        lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
        lappend wrong "$name [dict get $found $name]"
    }
}
set extra [lmap name [dict keys $found] { if {[dict exists $expected $name]} continue; set name }]

verdict [expr {![llength $missing]}] "ports: [dict size $found] of [dict size $expected], missing: [listed $missing]"
verdict [expr {![llength $extra]}] "ports not in the block: [listed $extra]"
verdict [expr {![llength $wrong]}] "port directions as in the block, differing: [listed $wrong]"

# --------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------

# Every supply pin of every cell and macro must reach one of the
# block's supply ports.
set supplies [dict keys [dict get $block_file supplies]]
set open     {}
set stray    {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getName] ni $supplies} {
            lappend stray "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
        }
    }
}
verdict [expr {![llength $open]}] "supply pins left open: [llength $open], [listed $open]"
verdict [expr {![llength $stray]}] "supply pins on other nets than [join $supplies {, }]: [llength $stray], [listed $stray]"

finish "netlist with supplies $design"
