# ==============================================================
# supply_pins.tcl   supply pin boxes of a final DEF
# ==============================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One line a pin box: net, layer and corners in um
set out [open $::env(SUPPLY_PINS) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "pin %s %s %.3f %.3f %.3f %.3f" [[$bterm getNet] getName] [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
close $out
puts "supply pins written to $::env(SUPPLY_PINS)"
