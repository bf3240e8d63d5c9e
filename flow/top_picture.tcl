# ==============================================================
# top_picture.tcl   picture of the routed top layout
# ==============================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Signal and supply wires are left out, so that the slices, the SRAMs,
# the cell rows and the clock trunks stand out at this size.
save_image -width 640 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
