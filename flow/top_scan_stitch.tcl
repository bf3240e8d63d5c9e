# ==============================================================
# top_scan_stitch.tcl   top scan chains by location and clock
# ==============================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

# --------------------------------------------------------------
# Clock of each scan flop
# --------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock
# gates to the port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        }
        if {$source eq ""} break
        set net [$source getNet]
    }
    return ""
}

set scan_masters [dict values $::scan_twins]
set flops {}
set clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_framer}} {
        utl::error FLW 961 "Scan flop [$inst getName] is clocked from '$clock', not from clk_core or clk_framer."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [$inst getName] $clock]
    dict incr clocks $clock
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
    utl::error FLW 962 "$flop_count scan flops do not fit $chain_count chains of $chain_limit."
}

# --------------------------------------------------------------
# Chain order
# --------------------------------------------------------------

# Each chain takes an east-west band of the placement, north to south.
# It runs east through the north half of its band and back west through
# the south half, so that both ends lie near the scan pins on the west
# edge. The framer flops lead the first chain, where the output unit
# lies near the north edge, and a lockup latch hands over to the core
# flops behind them.
set framer_flops [lsort -integer -index 1 [lmap flop $flops {expr {[lindex $flop 4] eq "clk_framer" ? $flop : [continue]}}]]
set core_flops   [lmap flop $flops {expr {[lindex $flop 4] eq "clk_core" ? $flop : [continue]}}]
set core_flops   [lsort -integer -decreasing -index 2 [lsort -index 3 $core_flops]]

set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
    if {$chain == 0} {
        set size [expr {$size - [llength $framer_flops]}]
    }
    set band [lrange $core_flops $taken [expr {$taken + $size - 1}]]
    incr taken $size
    set middle [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    set order [lmap entry [concat $east $west] {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer.
    while {[string match *first_stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
}

# --------------------------------------------------------------
# Lockup latch from the framer clock to the core clock
# --------------------------------------------------------------

# The latch is open while clk_framer is low, so a bit launched by the
# last framer flop is held for half a shift cycle past the edge that
# the first core flop captures, whatever the skew between the trees.

set lockup ""
if {[llength $framer_flops]} {
    set last_framer [lindex $framer_flops end 0]
    set framer_clock [[$block findBTerm clk_framer] getNet]
    lassign [$last_framer getLocation] x y

    set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_framer]
    set tie    [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_framer_tie]
    set release [odb::dbNet_create $block scan_lockup_framer_reset_n]
    set output  [odb::dbNet_create $block scan_lockup_framer_q]
    [$tie findITerm L_HI] connect $release
    [$lockup findITerm RESET_B] connect $release
    [$lockup findITerm GATE_N] connect $framer_clock
    [$lockup findITerm D] connect [[$last_framer findITerm Q] getNet]
    [$lockup findITerm Q] connect $output
    foreach inst [list $lockup $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lset chains 0 [concat [lmap entry $framer_flops {lindex $entry 0}] [list $lockup] [lindex $chains 0]]
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set flop_total 0
    foreach inst $order {
        if {$inst eq $lockup} {
            set previous [[$inst findITerm Q] getNet]
            continue
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr flop_total
    }

    # The netlist ties the scan output low through a buffer, which goes.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous

    utl::report "Scan chain $chain: $flop_total flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# --------------------------------------------------------------
# Tie cells left without loads
# --------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# The latch and its tie come after the grid, so their supply pins are
# joined here.
global_connect

utl::report "Scan flops by clock: [join [lmap {clock count} $clocks {format "%s %d" $clock $count}] {, }]"
