# ==============================================================
# handoff_check_lef.tcl   abstract read back against the block
# ==============================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set block  [read_block $::env(BLOCK_FILE)]
set design [dict get $block design]
set lef    $::env(CHECK_LEF)

read_lef $::env(TECH_LEF)
read_lef $lef

set master [[ord::get_db] findMaster $design]
verdict [expr {$master ne "NULL" && $master ne ""}] "[file tail $lef]: macro $design"
if {$master eq "NULL" || $master eq ""} { finish "abstract $design" }

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# --------------------------------------------------------------
# Class and size
# --------------------------------------------------------------

verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType], BLOCK expected"

lassign [dict get $block size] width height
set lef_width  [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
verdict [expr {abs($lef_width - $width) < 0.001 && abs($lef_height - $height) < 0.001}] \
    [format "size %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $width $height]

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set expected [dict merge [dict get $block ports] [dict get $block supplies]]
set found {}
set bare  {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set found $name [string tolower [$mterm getIoType]]
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if {!$shapes} { lappend bare $name }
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

verdict [expr {![llength $missing]}] "pins: [dict size $found] of [dict size $expected] ports and supplies, missing: [listed $missing]"
verdict [expr {![llength $extra]}] "pins not in the block: [listed $extra]"
verdict [expr {![llength $wrong]}] "pin directions as in the block, differing: [listed $wrong]"
verdict [expr {![llength $bare]}] "pins without shapes: [listed $bare]"

finish "abstract $design"
