# ==============================================================
# nbldpc_slice.flow.sdc   slice layout constraints for both modes
# ==============================================================

source [file join [file dirname [info script]] nbldpc_slice.func.sdc]

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------

# The layout steps leave scan_en free, so that the shift paths from
# each flop into the next one's scan input get hold repair. Sign-off
# holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift, where it has 24 ns after its 40%
# share. Timed here against the core period with no outside delay, its
# buffer tree is kept within one core period.
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0         [get_ports scan_en]

# --------------------------------------------------------------
# Core reset in scan mode
# --------------------------------------------------------------

# With scan_mode free, the path from rst_core_n through the
# synchronizer bypass to every reset pin is timed as well. It gets the
# 4.6 ns that the top leaves of the 6.666 ns bound in shift, as in the
# slice's shift-mode sign-off, so that placement and repair hold it.
unset_case_analysis [get_ports scan_mode]
set_input_delay {*}$outside -max 0.0 [get_ports scan_mode]
set_input_delay {*}$outside -min 0.0         [get_ports scan_mode]
set_max_delay 4.6 -ignore_clock_latency -from [get_ports rst_core_n]
