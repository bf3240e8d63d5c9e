# ==============================================================
# nbldpc_top.base.toml   decoder top settings of both grades and runs
# ==============================================================

design  = "design.json"

# The top's die is 9.5 mm2 with the four slices drawn in its GDS, so
# every tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/nbldpc_top/synth/synth.v"
def   = "build/nbldpc_top/final.def"
gds   = "build/nbldpc_top/final.gds"

# --------------------------------------------------------------
# Corners and macros
# --------------------------------------------------------------

[[corner]]
name = "aged_slow_1p08V_125C"
lib  = ["build/grade/sg13g2_stdcell_aged_slow_1p08V_125C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { aged_slow_1p08V_125C = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_aged_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "nbldpc_slice"
report = "build/signoff/$slice_run/report.json"
lef  = "build/nbldpc_slice/views/nbldpc_slice.lef"
gds  = "build/nbldpc_slice/final.gds"
lib  = { aged_slow_1p08V_125C = "build/nbldpc_slice/views/nbldpc_slice_aged_slow_1p08V_125C.lib", typ_1p20V_25C = "build/nbldpc_slice/views/nbldpc_slice_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/nbldpc_slice/views/nbldpc_slice_fast_1p32V_m40C.lib" }

# The kit ships the SRAM's fast view at -55 C only, so the fast corner
# takes it, which is the slightly faster of the two for hold.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { aged_slow_1p08V_125C = "build/grade/RM_IHPSG13_2P_256x32_c2_bm_bist_aged_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# Scan ports carry no functional data, yet sign-off wants a budget in
# every mode. A tenth of the core period outside leaves the slices' chain
# outputs room to cross the die to the west edge.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# The functional SDC takes the core period of the grade from
# NBLDPC_CORE_PERIOD, which each grade's configuration sets in [vars];
# the slice's whole run of the same grade stands for its level.
[[mode]]
name = "func"
sdc  = ["constraints/nbldpc_top.func.sdc"]
vars = { NBLDPC_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/nbldpc_top.shift.sdc"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_framer"]
reason = "lockup latch where the top's scan chain passes from the core clock to the framer clock"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_hd_buffer.req", "u_output.ack", "u_output.done"]
reason = "levels of the output hand-off, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_hd_buffer.gen_pair[*].gen_index[*].even_symbol", "u_hd_buffer.gen_pair[*].gen_index[*].odd_symbol", "u_hd_buffer.status"]
to     = ["u_output.out_data"]
reason = "the core writes decisions and status only while req is low and its synchronized copies of ack and done are both low, and both copies reset to 1, so the data stand still whenever the output unit reads them (in any cycle with ack high), also where a core reset drops req during the frame"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes  = ["func"]
reason = "core reset, released by the top's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_framer_n"]
to     = ["u_framer_reset_sync.first_stage", "u_framer_reset_sync.second_stage"]
modes  = ["func"]
reason = "framer reset, released by the output unit's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_slice*.rst_core_n"]
modes  = ["func"]
reason = "each slice releases the raw core reset through its own two-flop synchronizer, checked at the slice's level"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_framer_n"]
modes  = ["shift"]
reason = "in scan mode scan_mode bypasses the reset synchronizers so that the tester controls the resets"
