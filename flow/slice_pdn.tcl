# ==============================================================
# slice_pdn.tcl   slice power grid to TopMetal1 pins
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

# Metal5 runs parallel to the rails, so its straps lie midway between
# two rails, where the rails' via stacks up to TopMetal1 pass clear of
# them. Joined to the rails along their length, they would stand as
# walls of Metal2 to Metal4 vias across every upright route. The pitch
# puts at least two straps of each net across every supply band of the
# SRAMs (47 um of VDD!, 84 um of VDDARRAY!).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.6 -pitch 22.68 -spacing 9.74 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4  -offset 25.2

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------
# Edge-store SRAMs
# --------------------------------------------------------------

# Their supply pins run upright on Metal4 and are reached only by the
# Metal5 straps that cross them.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -grid_over_boundary

add_pdn_connect -grid sram -layers {Metal4 Metal5}
