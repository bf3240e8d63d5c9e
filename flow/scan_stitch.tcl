# ==============================================================
# scan_stitch.tcl   scan chains stitched by placed location
# ==============================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

# --------------------------------------------------------------
# Scan flops by location
# --------------------------------------------------------------

set scan_masters [dict values $::scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [$inst getName]]
    }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
    utl::error FLW 911 "$flop_count scan flops do not fit $chain_count chains of $chain_limit."
}

# --------------------------------------------------------------
# Chain order
# --------------------------------------------------------------

# Each chain takes an upright stripe of the slice, west to east, and
# runs south through the west half of its stripe and back north through
# the east half, so that both ends lie near the pins on the north edge.
set flops [lsort -integer -index 1 [lsort -index 3 $flops]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set up   [lsort -integer -index 2 [lrange $stripe $middle end]]
    set order [lmap entry [concat $down $up] {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer.
    while {[string match *first_stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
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
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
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

    utl::report "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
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
