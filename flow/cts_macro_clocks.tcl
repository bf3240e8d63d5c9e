# ==============================================================
# cts_macro_clocks.tcl   early clocks on the SRAM read ports
# ==============================================================

# An SRAM's read access at the aged slow corner takes 5.95 to 6.04 ns,
# which leaves almost nothing of a 6.666 ns period once the capture
# register's setup and the uncertainty are paid. Each read port's clock
# pin is therefore taken off its leaf net and driven by a buffer of its
# own from the tree net that arrives MACRO_CLOCK_ADVANCE ahead of the
# capture registers, less the new buffer's delay. The tree builder
# would instead delay every register to make room, which costs area and
# on-chip variation.
set advance     $::env(MACRO_CLOCK_ADVANCE)
set buffer_cell $::env(MACRO_CLOCK_BUFFER)
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set max_fanout  8

estimate_parasitics -placement

# Latest rising arrival at an instance pin, in ns
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The buffer or inverter output that drives a net, or NULL at the port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set moved 0
foreach pin [get_pins -quiet $::env(MACRO_CLOCK_PINS)] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set leaf [$clock_iterm getNet]
    set arrival [pin_arrival $clock_iterm]

    # The advance counts from the mean clock arrival of the registers that
    # capture the port's read data, which clock gates often put ahead of
    # the tree's other leaves.
    set port [string index [[$clock_iterm getMTerm] getName] 0]
    set ends [find_timing_paths -from $pin -through [get_pins $inst_name/${port}_DOUT*] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set captures [lmap end $ends { expr {[$end target_clk_delay] * 1e9} }]
    if {![llength $captures]} {
        utl::error FLW 989 "No register captures the read data of $inst_name."
    }
    set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set target [expr {$capture - $advance - $::env(MACRO_CLOCK_BUFFER_DELAY)}]

    # Walk up the tree to the latest net that arrives by the target and
    # has room for one more load. Only buffers are walked, so that an
    # inverter's polarity is never crossed.
    set source NULL
    set net $leaf
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} break
        set input [$driver getInst]
        set input_iterm NULL
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_iterm $iterm }
        }
        if {$input_iterm eq "NULL"} break
        set net [$input_iterm getNet]
        set net_driver_iterm [net_driver $net]
        if {$net_driver_iterm eq "NULL"} break
        set net_arrival [pin_arrival $net_driver_iterm]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$net_arrival <= $target && $loads < $max_fanout} {
            set source $net
            break
        }
    }
    if {$source eq "NULL"} {
        utl::error FLW 990 "No tree net reaches $inst_name [$clock_iterm getMTerm] [format %.3f $advance] ns early."
    }

    # New buffer beside the clock pin, driven from the earlier net
    set box [$clock_iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name "clkbuf_advance_[string map {. _ / _} $inst_name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    set out_net [odb::dbNet_create $block "${name}_net"]
    $out_net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $out_net
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $source }
        if {[$iterm isOutputSignal]} { $iterm connect $out_net }
        if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %s/%s from %s (%.3f ns) for %.3f ns, capture registers at %.3f ns, was %s" \
        $inst_name [[$clock_iterm getMTerm] getName] [$source getName] [pin_arrival [net_driver $source]] $arrival \
        $capture [$leaf getName]]
    incr moved

    # A leaf buffer left without loads goes, with its net, and so on up
    # the branch.
    set net $leaf
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set dead [$driver getInst]
        set upper NULL
        foreach iterm [$dead getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upper [$iterm getNet] }
        }
        puts "macro clock: removed [$dead getName] and [$net getName], which drove no load"
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $net
        if {$upper eq "NULL"} break
        set net $upper
    }
}
puts "macro clock: $moved read ports moved ahead by about $advance ns"
