# ==============================================================
# nbldpc_top.toml   decoder top, mission grade (136 MHz)
# ==============================================================

include = ["signoff/nbldpc_top.limits.toml", "signoff/nbldpc_top.base.toml",
           "signoff/nbldpc_top.power.toml"]

[vars]
core_period = "7.35"
slice_run   = "nbldpc_slice"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# At 9.5 mm2 the kit's extra rules would take over an hour. They are
# left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false
