# ==============================================================
# nbldpc_slice_150.toml   check-node slice, 150 MHz grade
# ==============================================================

include = ["signoff/nbldpc_slice_150.limits.toml", "signoff/nbldpc_slice.base.toml"]

[vars]
core_period = "6.666"
