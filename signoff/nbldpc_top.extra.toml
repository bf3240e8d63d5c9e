# ==============================================================
# nbldpc_top.extra.toml   decoder top with the extra rules
# ==============================================================

include = "signoff/nbldpc_top.base.toml"
name    = "nbldpc_top"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

[decks]
extra_rules = true
