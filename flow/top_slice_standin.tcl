# ==============================================================
# top_slice_standin.tcl   budget abstract of the slice for development
# ==============================================================

# tclsh flow/top_slice_standin.tcl RTL WIDTH HEIGHT PERIOD LEF LIB
#
# The top is floorplanned against this view until the slice flow writes
# its own abstract. Every chk_, rd_ and wr_ pin carries half the period
# as its arc, which is the share that the slice keeps inside.
lassign $argv rtl_file width height period lef_file lib_file

# --------------------------------------------------------------
# Ports from the module header
# --------------------------------------------------------------

set file [open $rtl_file]
set text [read $file]
close $file

if {![regexp {module\s+nbldpc_slice\s*\((.*?)\);} $text -> header]} {
    puts stderr "no nbldpc_slice header in $rtl_file"
    exit 1
}
set ports {}
foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)} $line -> direction msb name]} {
        lappend ports [list $name $direction [expr {$msb eq "" ? -1 : $msb}]]
    }
}
if {![llength $ports]} {
    puts stderr "no ports in the nbldpc_slice header"
    exit 1
}

set pin_names {}
foreach port $ports {
    lassign $port name direction msb
    if {$msb < 0} {
        lappend pin_names $name
    } else {
        for {set bit 0} {$bit <= $msb} {incr bit} {
            lappend pin_names "$name\[$bit\]"
        }
    }
}

# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

# Pins spread evenly on the north edge, with the slice's own corner
# gaps; TopMetal1 supply straps alternate every 25.2 um.
set corner_gap   20.0
set track_pitch  0.48
set strap_pitch  50.4
set strap_width  4.0
set strap_margin 4.0
set pin_width    0.2
set pin_depth    0.72

proc um {value} { format %.3f $value }

set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO nbldpc_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN nbldpc_slice 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

set left  $corner_gap
set right [expr {$width - $corner_gap}]
set pitch [expr {($right - $left) / ([llength $pin_names] - 1)}]
set index 0
foreach pin $pin_names {
    set base [lindex [split $pin {[}] 0]
    set direction [lindex [lsearch -inline -index 0 $ports $base] 1]
    set x [expr {round(($left + $index * $pitch) / $track_pitch) * $track_pitch}]
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$base eq "clk_core" ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER Metal2 ;"
    puts $lef "        RECT [um [expr {$x - $pin_width / 2}]] [um [expr {$height - $pin_depth}]] [um [expr {$x + $pin_width / 2}]] [um $height] ;"
    puts $lef "    END"
    puts $lef "  END $pin"
    incr index
}

foreach {supply use offset} {VSS GROUND 29.52 VDD POWER 54.72} {
    puts $lef "  PIN $supply"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER TopMetal1 ;"
    for {set x $offset} {$x + $strap_width / 2 < $width - $strap_margin} {set x [expr {$x + $strap_pitch}]} {
        puts $lef "        RECT [um [expr {$x - $strap_width / 2}]] [um $strap_margin] [um [expr {$x + $strap_width / 2}]] [um [expr {$height - $strap_margin}]] ;"
    }
    puts $lef "    END"
    puts $lef "  END $supply"
}

# Metal2 stays open along the north edge so that the pins can be reached.
puts $lef "  OBS"
foreach layer {Metal1 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0 0 [um $width] [um $height] ;"
}
puts $lef "    LAYER Metal2 ;"
puts $lef "      RECT 0 0 [um $width] [um [expr {$height - 2 * $pin_depth}]] ;"
puts $lef "  END"
puts $lef "END nbldpc_slice\n\nEND LIBRARY"
close $lef

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

set share [format %.4f [expr {0.5 * $period}]]
set budget_inputs  {chk_valid chk_addr chk_coef rd_valid rd_addr wr_valid wr_addr wr_data scan_in}
set budget_outputs {chk_busy rd_data scan_out}

set lib [open $lib_file w]
puts $lib "library (nbldpc_slice_standin) \{"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ns\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1uA\" ;"
puts $lib "  leakage_power_unit : \"1nW\" ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  capacitive_load_unit (1, pf) ;"
puts $lib "  nom_process : 1 ;\n  nom_temperature : 125 ;\n  nom_voltage : 1.08 ;"
puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 30 ;\n  slew_upper_threshold_pct_rise : 70 ;"
puts $lib "  slew_lower_threshold_pct_fall : 30 ;\n  slew_upper_threshold_pct_fall : 70 ;"
puts $lib "  bus_naming_style : \"%s\[%d\]\" ;"
foreach port $ports {
    lassign $port name direction msb
    if {$msb >= 0} {
        puts $lib "  type (bus_$name) { base_type : array ; data_type : bit ; bit_width : [expr {$msb + 1}] ; bit_from : $msb ; bit_to : 0 ; downto : true ; }"
    }
}
puts $lib "  cell (nbldpc_slice) \{"
puts $lib "    area : [um [expr {$width * $height}]] ;"
foreach port $ports {
    lassign $port name direction msb
    if {$msb >= 0} {
        puts $lib "    bus ($name) \{"
        puts $lib "      bus_type : bus_$name ;"
    } else {
        puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction ;"
    if {$direction eq "input"} {
        puts $lib "      capacitance : 0.005 ;"
    }
    if {$name eq "clk_core"} {
        puts $lib "      clock : true ;"
    }
    if {$name in $budget_inputs} {
        foreach {kind value} [list setup_rising $share hold_rising 0.0] {
            puts $lib "      timing () \{"
            puts $lib "        related_pin : \"clk_core\" ;"
            puts $lib "        timing_type : $kind ;"
            puts $lib "        rise_constraint (scalar) { values (\"$value\") ; }"
            puts $lib "        fall_constraint (scalar) { values (\"$value\") ; }"
            puts $lib "      \}"
        }
    }
    if {$name in $budget_outputs} {
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"clk_core\" ;"
        puts $lib "        timing_type : rising_edge ;"
        puts $lib "        cell_rise (scalar) { values (\"$share\") ; }"
        puts $lib "        cell_fall (scalar) { values (\"$share\") ; }"
        puts $lib "        rise_transition (scalar) { values (\"0.2\") ; }"
        puts $lib "        fall_transition (scalar) { values (\"0.2\") ; }"
        puts $lib "      \}"
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib

puts [format "Slice stand-in: %.2f x %.2f um, %d signal pins at a pitch of %.2f um, arcs of %s ns" \
    $width $height [llength $pin_names] $pitch $share]
