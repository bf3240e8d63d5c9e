# ==============================================================
# check_supplies.tcl   every supply pin on a connected grid
# ==============================================================

set block [ord::get_db_block]

# --------------------------------------------------------------
# Supply pins of cells and macros
# --------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 931 "[llength $loose] supply pins are not on a supply net of their kind, such as [lrange $loose 0 4]."
}

# --------------------------------------------------------------
# Grid connectivity
# --------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
