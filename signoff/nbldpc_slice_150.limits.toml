# ==============================================================
# nbldpc_slice_150.limits.toml   check-node slice, 150 MHz grade
# ==============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the 17,000-cell estimate

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------
# The aged slow library is built from the kit by the grade script,
# so its lib is given in the project's own configuration.

[[corner]]
name = "aged_slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# --------------------------------------------------------------
# Limits and layers
# --------------------------------------------------------------

[limits]
ir_drop_pct = 1.5                  # slice share of the 2.5% budget

[routing]
top_layer        = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns  = 1.0
max_delay_ns = 6.666

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 6.666                 # 150 MHz grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

[[goal]]
figure = "aspect_ratio"
value  = "die_height_um / die_width_um"
min    = 1.39
max    = 1.41

[[goal]]
figure = "macro_area_um2"
min    = 288000                    # three 702.83 x 136.97 um edge-store macros

[[goal]]
figure = "die_area_um2"
max    = 1546700                   # 1,051.52 x 1,470.86 um outline at 46% placed utilization
