# ==============================================================
# top_slice_clock_delay.tcl   buffer ahead of each slice clock pin
# ==============================================================

# The tree builder taps each slice early by the insertion in its timing
# view, which left the slices' port registers about 0.4 ns ahead of the
# top's at the aged slow corner, and a few top port registers beyond
# the 0.5 ns bound from the boundary's mean. A fixed cell ahead of each
# slice clock pin moves the slices toward the top's registers. It is
# marked don't-touch, so that the repairs keep it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell  $::env(TOP_SLICE_CLOCK_DELAY_CELL)
set added {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nbldpc_slice"} continue
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 991 "Slice [$inst getName] has no clock net."
    }

    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMax]) / $dbu + 2.0}]
    set name [$inst getName]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk_core] \
        -location [list $x $y] -buffer_name ${name}_clock_delay_ -net_name ${name}_clock_delayed_]
    lappend added [get_full_name $buffer]
}

set_dont_touch [get_cells $added]
detailed_placement
utl::report "Slice clock delay: [llength $added] x $cell ([join $added {, }])"
