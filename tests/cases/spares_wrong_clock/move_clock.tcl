# ==============================================================
# move_clock.tcl   final top with a framer spare flop on clk_core
# ==============================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# The first flop placed on the framer clock and the first on the core
# clock, as the placement record lists them
set framer_flop ""
set core_flop   ""
set record [open $::env(SPARE_RECORD)]
while {[gets $record line] >= 0} {
    lassign $line name cell x y orient clock
    if {$clock eq "clk_framer" && $framer_flop eq ""} { set framer_flop $name }
    if {$clock eq "clk_core" && $core_flop eq ""} { set core_flop $name }
}
close $record
if {$framer_flop eq "" || $core_flop eq ""} {
    error "the placement record lists no spare flop on clk_framer or on clk_core"
}

set pin  [[$block findInst $framer_flop] findITerm CLK]
set from [$pin getNet]
set to   [[[$block findInst $core_flop] findITerm CLK] getNet]
foreach object [list [$pin getInst] $from $to] { $object setDoNotTouch 0 }

$pin disconnect
$pin connect $to
puts "moved $framer_flop/CLK from [$from getName] to [$to getName], the leaf of $core_flop"

write_db $::env(BAD_DB)
