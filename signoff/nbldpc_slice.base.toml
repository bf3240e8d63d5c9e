# ==============================================================
# nbldpc_slice.base.toml   check-node slice settings of both grades
# ==============================================================

design  = "designs/nbldpc_slice.json"

[files]
synth = "build/nbldpc_slice/synth/synth.v"
def   = "build/nbldpc_slice/final.def"
gds   = "build/nbldpc_slice/final.gds"

# --------------------------------------------------------------
# Corners and macros
# --------------------------------------------------------------

[[corner]]
name = "aged_slow_1p08V_125C"
lib  = ["build/grade/sg13g2_stdcell_aged_slow_1p08V_125C.lib"]

# The kit ships the SRAM's fast view at -55 C only, so the fast corner
# takes it, which is the slightly faster of the two for hold.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { aged_slow_1p08V_125C = "build/grade/RM_IHPSG13_2P_256x32_c2_bm_bist_aged_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slice is tested where it stands, in the top's testbench, which
# also builds the channel store. Its macro is listed for that bench and
# its power run only, and is not part of the slice's layout.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { aged_slow_1p08V_125C = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_aged_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# --------------------------------------------------------------
# Benches
# --------------------------------------------------------------

# The slice alone, for what the top never drives: commands while the
# slice's own reset synchronizer still holds it, and the port timing of
# the Interface specification at the limits of its rules.
[[extra_bench]]
top      = "nbldpc_slice_tb"
files    = ["tb/nbldpc_slice_tb.sv"]
plusargs = ["+test=ports", "+test=busy_window"]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# The top registers every command, read and write port on its side, so
# each side of the boundary gets half the period.
[[timing.port]]
name       = ["chk_*", "rd_*", "wr_*", "scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
# Modes
# --------------------------------------------------------------

# The functional SDC takes the core period of the grade from
# NBLDPC_CORE_PERIOD, which each grade's configuration sets in [vars].
[[mode]]
name = "func"
sdc  = ["constraints/nbldpc_slice.func.sdc"]
vars = { NBLDPC_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/nbldpc_slice.shift.sdc"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through the
# two-flop reset synchronizer of the slice.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func"]
reason = "core reset, released by the slice's own two-flop reset synchronizer"

# In shift, scan_mode bypasses the synchronizer, so the tester's reset
# reaches every reset pin directly.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in scan mode scan_mode bypasses the synchronizer so that the tester controls the reset, as the specification states"
