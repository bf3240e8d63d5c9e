# ==============================================================
# landing_crops.tcl   pictures of clock trunk landings at named pins
# ==============================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(CROP_DIR)

# Each crop is centred on a cell pin, wherever the cell stands in this
# layout. Signal and supply wires are left out, so that the clock wires
# and their widths at the pin stand out.
set missing 0
foreach {name inst_name pin_name} $::env(CROPS) {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        puts "MISSING $name: no pin $inst_name/$pin_name in this layout"
        incr missing
        continue
    }
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [[$iterm getNet] getName]
    save_image -area [list [expr {$x - 5}] [expr {$y - 4}] [expr {$x + 5}] [expr {$y + 4}]] -width 600 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        $::env(CROP_DIR)/$::env(CROP_PREFIX)$name.png
    puts [format "crop %s: %s/%s on %s at (%.2f %.2f)" $name $inst_name $pin_name $net $x $y]
}
if {$missing} {
    exit 1
}
