# ==============================================================
# taper.tcl   clock trunk rerouted as a 3 um taper on Metal3
# ==============================================================

source flow/slice_clock_trunks.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# The net after the root buffer loses its wire and gets one 3 um Metal3
# segment at minimum width up from its driver's pin instead, a taper that
# the flow's check once let pass up to 6 um.
set net [lindex [clock_trunk_nets clk_core] 1]
set pin [lindex [$net getITerms] 0]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

odb::dbWire_destroy [$net getWire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 3 * $dbu}]
$encoder end

puts "rerouted [$net getName]"
write_db $::env(BAD_DB)
