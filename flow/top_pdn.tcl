# ==============================================================
# top_pdn.tcl   top grid on TopMetal1 and TopMetal2
# ==============================================================

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

# TopMetal2 runs east to west over the whole die, slices included, and
# its straps end on the east and west edges as the block's supply pins.
# TopMetal1 runs north to south wherever no slice stands and takes the
# rails and the SRAMs' straps up to TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -pitch 75.6  -offset 37.8
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 120.0 -offset 60.0 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------
# Channel-store SRAMs
# --------------------------------------------------------------

# Their supply pins run upright on Metal4 in bands (VDD! in the lower
# 39 um, VDDARRAY! above it, VSS! over the full height). Metal5 straps
# inside each outline cross every band at least twice per net and
# reach the TopMetal1 straps above.
define_pdn_grid -macro -name channel_store -cells {RM_IHPSG13_1P_256x48_c2_bm_bist} -grid_over_boundary

add_pdn_stripe -grid channel_store -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.36

add_pdn_connect -grid channel_store -layers {Metal4 Metal5}
add_pdn_connect -grid channel_store -layers {Metal5 TopMetal1}

# --------------------------------------------------------------
# Slices
# --------------------------------------------------------------

# A slice brings its grid up to TopMetal1 pins, which the TopMetal2
# straps above join.
define_pdn_grid -macro -name slice -cells {nbldpc_slice} -grid_over_boundary

add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
