# ==============================================================
# rows.tcl   placement rows cut around the macro halos
# ==============================================================

# The kit has no tap or end-cap cells, so only the rows are cut.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
