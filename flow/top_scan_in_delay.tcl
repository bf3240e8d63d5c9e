# ==============================================================
# top_scan_in_delay.tcl   delay cell at each scan chain input
# ==============================================================

# The constraints drive every input through sg13g2_buf_4, whose delay
# the hold repair counts at the scan inputs. The timing views are
# written without that driver, so a chain head near its pin missed hold
# there. A delay cell at each pin of the top's own chains keeps hold
# whatever drives the port. The cells are marked don't-touch, because
# the later repairs would otherwise size or remove them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set delay_cell $::env(TOP_SCAN_IN_DELAY_CELL)
set added {}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 981 "Scan input $port is missing or not connected."
    }

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]

    set inst [insert_buffer -buffer_cell $delay_cell -net [[$bterm getNet] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_in_delay_${chain}_ -net_name scan_in_delayed_${chain}_]
    lappend added [get_full_name $inst]
}

set_dont_touch [get_cells $added]
utl::report "Scan input delay: [llength $added] x $delay_cell ([join $added {, }])"
