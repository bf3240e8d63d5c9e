# ==============================================================
# nbldpc_top.extra.toml   decoder top with the extra rules
# ==============================================================

include = ["signoff/nbldpc_top.limits.toml", "signoff/nbldpc_top.base.toml",
           "signoff/nbldpc_top.power.toml"]
name    = "nbldpc_top"

[vars]
core_period = "7.35"
slice_run   = "nbldpc_slice"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

[decks]
extra_rules = true
