# ==============================================================
# nbldpc_slice.shift_reset.sdc   slice share of the shift reset
# ==============================================================

# Read by sign-off after the shift-mode SDC. The top's layout takes up
# to 2.4 ns of rst_core_n to the slice pins in shift mode, so the slice
# keeps the rest of the core period. The slice's layout was built
# against the whole period, and its own flow does not read this file.
set_max_delay 4.95 -ignore_clock_latency -from [get_ports rst_core_n]
