# ==============================================================
# metal2_trunk.tcl   clock trunk rerouted on Metal2 at minimum width
# ==============================================================

source flow/slice_clock_trunks.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# The net after the root buffer loses its wire and gets one 20 um Metal2
# segment from its driver's pin instead.
set net [lindex [clock_trunk_nets clk_core] 1]
set pin [lindex [$net getITerms] 0]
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

puts "rerouted [$net getName]"
write_db $::env(BAD_DB)
