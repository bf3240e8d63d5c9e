# ==============================================================
# top_slice_antennas.tcl   diodes at the slices' pins
# ==============================================================

# The slice abstract carries no antenna values, so the router cannot
# see the gates behind its inputs or the drivers behind its outputs.
# A diode is placed beside each slice input pin and beside each gate
# that a slice output drives, and legalized with the other cells.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set count   0

proc place_diode {block diode net x y} {
    upvar count count
    set inst [odb::dbInst_create $block $diode slice_antenna_$count]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}

foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "nbldpc_slice"} continue
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $block $diode $net [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$slice getMaster]} continue
                set box [[$load getInst] getBBox]
                place_diode $block $diode $net [$box xMax] [$box yMin]
            }
        }
    }
}
utl::report "Slice antenna diodes: $count"

global_connect
detailed_placement
check_placement -verbose
