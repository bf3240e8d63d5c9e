# ==============================================================
# scan_swap.tcl   flip-flops replaced by their scan twins
# ==============================================================

# The kit's scan flops have two more pins, so odb cannot swap the
# masters in place: each flop is rebuilt under its own name. This must
# run before the power grid is built.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set wiring [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $wiring {
        [$scan_flop findITerm $pin] connect $net
    }

    # Until the chains are stitched, each flop shifts its own output.
    if {![dict exists $wiring Q]} {
        set output [odb::dbNet_create $block "${name}.scan_q"]
        [$scan_flop findITerm Q] connect $output
        dict set wiring Q $output
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $wiring Q]
}

utl::report "Scan swap: [llength $flops] flip-flops replaced by scan flip-flops"
