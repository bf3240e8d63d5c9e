# ==============================================================
# nbldpc_top_150.toml   decoder top, 150 MHz grade
# ==============================================================

include = ["signoff/nbldpc_top_150.limits.toml", "signoff/nbldpc_top.base.toml",
           "signoff/nbldpc_top.power.toml"]

[vars]
core_period = "6.666"
slice_run   = "nbldpc_slice_150"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# At 9.5 mm2 the kit's extra rules would take over an hour. They are
# left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# The workload runs clk_core at the grade's period.
[power]
workload = "test=workload +period_ns=6.666"
