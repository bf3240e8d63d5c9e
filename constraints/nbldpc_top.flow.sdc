# ==============================================================
# nbldpc_top.flow.sdc   top layout constraints for both modes
# ==============================================================

source [file join [file dirname [info script]] nbldpc_top.func.sdc]

# --------------------------------------------------------------
# Test pins
# --------------------------------------------------------------

# The layout steps leave scan_en and scan_mode free, so that the shift
# paths get hold repair and the reset pins' paths through the scan-mode
# bypass stay within one core period. Sign-off holds both pins by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_en and scan_mode switch only in shift, where they have 24 ns
# after the tester's share. Timed here against the core period with no
# outside delay, their buffer trees are kept within one core period.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]

# --------------------------------------------------------------
# Core reset into the slices
# --------------------------------------------------------------

# In shift, rst_core_n runs on inside each slice to every reset pin,
# which takes about 4.6 ns at the aged slow corner with the recovery
# time, and flat timing bounds the whole path by 6.666 ns, one core
# period of the faster grade. The slice's Liberty view has no check at
# its rst_core_n pin, so the top's share is bounded here to 2.0 ns,
# which leaves the slice its 4.6 ns.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_slice*/rst_core_n]
