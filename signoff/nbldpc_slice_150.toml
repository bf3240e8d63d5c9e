# ==============================================================
# nbldpc_slice_150.toml   check-node slice, 150 MHz grade
# ==============================================================

include = ["signoff/nbldpc_slice_150.limits.toml", "signoff/nbldpc_slice.base.toml"]

[vars]
core_period = "6.666"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# The workload runs clk_core at the grade's period.
[power]
workload = "test=workload +period_ns=6.666"
