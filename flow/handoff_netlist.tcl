# ==============================================================
# handoff_netlist.tcl   final netlists, parasitics and block outline
# ==============================================================

read_db $::env(LAYOUT_DB)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set out    $::env(VIEW_DIR)/$design

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------

# Fill, decap and tap cells stay out of the timing netlist. Antenna
# diodes stay in it, because the parasitics name their pins. The
# netlist with supplies keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH} ||
            [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd $out.pg.v

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef

# --------------------------------------------------------------
# Outline and ports
# --------------------------------------------------------------

# The read-back checks compare each view with this list.
set die [$block getDieArea]
set outline [open $out.block w]
puts $outline "design $design"
puts $outline [format "size %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "port"}]
    puts $outline "$kind [$term getName] [string tolower [$term getIoType]]"
}
close $outline
