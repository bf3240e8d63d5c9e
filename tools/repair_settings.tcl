# ==============================================================
# repair_settings.tcl   repair gives back slack beyond its aim
# ==============================================================

# The repair sizes every cell together and ends well above its setup
# margin, which the slice's outline pays for in area. Slack beyond the
# margin is spent on smaller cells instead.
set_opt_config -spend_slack 1
