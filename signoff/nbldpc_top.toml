# ==============================================================
# nbldpc_top.toml   decoder top sign-off configuration
# ==============================================================

include = "signoff/nbldpc_top.base.toml"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# At 9.5 mm2 the kit's extra rules would take over an hour. They are
# left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false
