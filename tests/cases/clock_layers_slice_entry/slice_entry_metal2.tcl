# ==============================================================
# slice_entry_metal2.tcl   slice clock entry rerouted on Metal2
# ==============================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# The net into u_slice0's clock pin is driven by a cell that is no
# buffer, inverter or clock gate, so that the only fault lies behind it.
set net [[[$block findInst u_slice0] findITerm clk_core] getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set pin $iterm
        set driver [$iterm getInst]
    }
}
if {$driver eq "" || [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} {
    puts "case not built: the net [$net getName] is not driven from behind a non-buffer clock cell"
    exit 1
}

# The net loses its wire and gets one 20 um Metal2 segment from its
# driver's pin instead.
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

odb::dbWire_destroy [$net getWire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end

puts "rerouted [$net getName] behind [[$driver getMaster] getName] [$driver getName]"
write_db $::env(BAD_DB)
