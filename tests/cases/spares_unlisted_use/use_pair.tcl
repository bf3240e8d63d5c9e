# ==============================================================
# use_pair.tcl   final top with one spare pair wired in
# ==============================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set driver [$block findInst spare_10_nand0]
set load   [$block findInst spare_10_inv0]
if {$driver eq "NULL" || $load eq "NULL"} {
    error "no spare_10_nand0 or spare_10_inv0 in [file tail $::env(LAYOUT_DB)]"
}

# The spares and their tie nets are dont_touch.
set input [$load findITerm A]
foreach object [list $driver $load [$input getNet]] { $object setDoNotTouch 0 }

set net [odb::dbNet_create $block spare_pair_use]
[$driver findITerm Y] connect $net
$input disconnect
$input connect $net
puts "spare_10_nand0/Y drives spare_10_inv0/A on [$net getName]"

write_db $::env(BAD_DB)
