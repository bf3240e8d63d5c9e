# ==============================================================
# nbldpc_top_150.limits.toml   decoder top, 150 MHz grade
# ==============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the 15,000-cell estimate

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
ir_drop_pct = 1.0                  # top share of the 2.5% budget

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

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
name           = ["clk_framer"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk_core", "clk_framer"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

[[goal]]
figure = "aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.98
max    = 2.02

[[goal]]
figure = "coded_mbps"
value  = "1024 * 1000 / (6.666 * bench_frame_cycles)"
min    = 49.0                      # ten iterations, with setup met at 6.666 ns

[[goal]]
figure = "die_area_um2"
max    = 9534800                   # 4,366.56 x 2,183.58 um outline over the row of four slices
