# ==============================================================
# clock_landing_stage.tcl   clock landing on a saved routed database
# ==============================================================

read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] clock_landing.tcl]
write_db $::env(LANDED_DB)
