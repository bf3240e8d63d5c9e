# ==============================================================
# nbldpc_top.shift.sdc   decoder top, scan shift mode
# ==============================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0
# Crossings and asynchronous resets are bounded by one core period of
# the faster grade (150 MHz), 6.666 ns, at both grades.
set async_bound  6.666

# --------------------------------------------------------------
# Tester clock on both clock pins
# --------------------------------------------------------------

# Both pins are driven in phase from the tester's clock, so paths
# between the two trees are timed as synchronous.
create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_framer -period $shift_period [get_ports clk_framer]
set_clock_uncertainty -setup 0.22 [get_clocks {clk_core clk_framer}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_framer}]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Shift mode: scan_mode is held high, so the reset pins bypass the
# synchronizers. scan_en stays free for shift and capture cycles.
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------
# Aging margins and limits
# --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [get_clocks {clk_core clk_framer}]

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_outside   [at_mean_arrival clk_core]
set framer_outside [at_mean_arrival clk_framer]
set tester_share   [expr {0.4 * $shift_period}]

# --------------------------------------------------------------
# Scan ports, core clock
# --------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]

set_input_delay  {*}$core_outside -max $tester_share $scan_inputs
set_input_delay  {*}$core_outside -min 0.0           $scan_inputs
set_output_delay {*}$core_outside -max $tester_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0           [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Metric input in capture cycles, core clock
# --------------------------------------------------------------

set metric_inputs [get_ports {in_data[*] in_config in_phase in_valid}]

set_input_delay  {*}$core_outside -max $tester_share $metric_inputs
set_input_delay  {*}$core_outside -min 0.0           $metric_inputs
set_output_delay {*}$core_outside -max $tester_share [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0           [get_ports in_ready]

# --------------------------------------------------------------
# Output stream in capture cycles, framer clock
# --------------------------------------------------------------

set stream_outputs [get_ports {out_data[*] out_status out_valid}]

set_output_delay {*}$framer_outside -max $tester_share $stream_outputs
set_output_delay {*}$framer_outside -min 0.0           $stream_outputs
set_input_delay  {*}$framer_outside -max $tester_share [get_ports out_ready]
set_input_delay  {*}$framer_outside -min 0.0           [get_ports out_ready]

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

# The resets count from the ideal clock edge, as in the slice, and not
# from a register's clock pin. Their bounds ignore clock latency, and a
# reference pin would add the tree's insertion (3.5 ns at the aged slow
# corner) to the start of the path, which flat timing then adds to the
# slice's own share.
set_input_delay -clock clk_core   0.0 [get_ports rst_core_n]
set_input_delay -clock clk_framer 0.0 [get_ports rst_framer_n]

# With the synchronizers bypassed, each reset pin reaches every reset
# flop of its domain, and rst_core_n each slice's as well. The paths
# are bounded by one core period of the faster grade and have no hold
# check.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_framer_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_framer_n}]
