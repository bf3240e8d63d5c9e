# ==============================================================
# top_regions.tcl   boundary registers held at their pins
# ==============================================================

source [file join [file dirname [info script]] top_pin_order.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Registers that a pin of the top or of a slice reaches without logic
# between are kept in a strip at that pin, so that the placer cannot
# draw them toward the variable-node unit. Each strip is an inclusive
# region: other cells may use it too.
set strip_depth 30.0

# --------------------------------------------------------------
# Registers at a net
# --------------------------------------------------------------

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"}
}

# The registers whose D pin the net feeds or whose Q pin drives it.
proc boundary_registers {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_register $inst]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" || $pin eq "Q"} {
            lappend found $inst
        }
    }
    return $found
}

proc hold_in_strip {block name registers x_min y_min x_max y_max} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
        [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
    foreach inst [lsort -unique $registers] {
        $region addInst $inst
    }
    utl::report [format "Region %s: %d registers in %.0f..%.0f x %.0f..%.0f um" $name \
        [llength [lsort -unique $registers]] $x_min $x_max $y_min $y_max]
}

# --------------------------------------------------------------
# Interface registers under the north pins
# --------------------------------------------------------------

# The pins are taken in their written order, and every run of eight
# that reach registers gets a strip as wide as the run.
set run_length 8
set core_top [expr {double([$core yMax]) / $dbu}]

set runs {}
set run {}
set order [concat {*}[dict get [read_pin_order $::env(TOP_PIN_ORDER)] north]]
foreach bus $order {
    foreach port [bus_bits $block $bus] {
        set bterm [$block findBTerm $port]
        set registers [boundary_registers [$bterm getNet]]
        if {![llength $registers]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend run [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $registers]
        if {[llength $run] == $run_length} {
            lappend runs $run
            set run {}
        }
    }
}
if {[llength $run]} {
    lappend runs $run
}

set index 0
foreach run $runs {
    set xs [lmap pin $run {lindex $pin 0}]
    set registers [concat {*}[lmap pin $run {lindex $pin 1}]]
    set margin [expr {[llength $xs] > 1 ? ([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1) / 2 : 10.0}]
    hold_in_strip $block pin_row_$index $registers [expr {[lindex $xs 0] - $margin}] \
        [expr {$core_top - $strip_depth}] [expr {[lindex $xs end] + $margin}] $core_top
    incr index
}

# --------------------------------------------------------------
# Crossbar stages above each slice's pins
# --------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nbldpc_slice"} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk_core|rst_core_n|scan_)} [[$iterm getMTerm] getName]]} continue
        lappend registers {*}[boundary_registers [$iterm getNet]]
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set bottom [expr {double([$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])) / $dbu}]
    hold_in_strip $block [$inst getName]_ports $registers \
        [expr {double([$box xMin]) / $dbu}] $bottom [expr {double([$box xMax]) / $dbu}] [expr {$bottom + $strip_depth}]
}
