# ==============================================================
# nbldpc_slice.toml   check-node slice, mission grade (136 MHz)
# ==============================================================

include = ["signoff/nbldpc_slice.limits.toml", "signoff/nbldpc_slice.base.toml"]

[vars]
core_period = "7.35"
