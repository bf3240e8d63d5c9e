# ==============================================================
# nbldpc_top.func.sdc   decoder top, functional mode
# ==============================================================

source /opt/signoff/sdc.tcl

# The mission's core period is 7.35 ns (136 MHz). The 150 MHz grade's
# sign-off configurations and the layout steps give 6.666 ns through
# NBLDPC_CORE_PERIOD; one layout serves both grades.
if {[info exists ::env(NBLDPC_CORE_PERIOD)]} {
    set core_period $::env(NBLDPC_CORE_PERIOD)
} else {
    set core_period 7.35
}

# Crossings and asynchronous resets are bounded by one core period of
# the faster grade, 6.666 ns, at both grades.
set async_bound 6.666
set framer_period 20.0

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# --------------------------------------------------------------
# Framer clock
# --------------------------------------------------------------

create_clock -name clk_framer -period $framer_period [get_ports clk_framer]
set_clock_uncertainty -setup 0.22 [get_clocks clk_framer]
set_clock_uncertainty -hold  0.05 [get_clocks clk_framer]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Functional mode: the tester holds scan enable and scan mode low, so
# the reset synchronizers are in use and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# --------------------------------------------------------------
# Metric input, core clock
# --------------------------------------------------------------

# The demodulator changes these every second core edge, but they are
# timed in one core period.
set metric_inputs [get_ports {in_data[*] in_config in_phase in_valid}]
set input_share   3.3

set_input_delay  {*}$core_outside -max $input_share $metric_inputs
set_input_delay  {*}$core_outside -min 0.0          $metric_inputs
set_output_delay {*}$core_outside -max $input_share [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0          [get_ports in_ready]

# --------------------------------------------------------------
# Output stream, framer clock
# --------------------------------------------------------------

set stream_outputs [get_ports {out_data[*] out_status out_valid}]
set output_share   10.0

set_output_delay {*}$framer_outside -max $output_share $stream_outputs
set_output_delay {*}$framer_outside -min 0.0           $stream_outputs
set_input_delay  {*}$framer_outside -max $output_share [get_ports out_ready]
set_input_delay  {*}$framer_outside -min 0.0           [get_ports out_ready]

# --------------------------------------------------------------
# Scan data ports
# --------------------------------------------------------------

# With scan_en low these ports carry nothing. They keep a tenth of the
# period outside, so that the chain ends stay timed without taking the
# share of the slices' scan outputs, which cross the top to the west
# edge.
set scan_share [expr {0.1 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0         [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0         [get_ports {scan_out[*]}]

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

# Both resets are asynchronous. rst_core_n reaches the top's
# synchronizer and, unregistered, each slice's own. Their paths are
# bounded by one core period of the faster grade and have no hold
# check.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_framer_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_framer_n}]

# --------------------------------------------------------------
# Crossings between the core and framer clocks
# --------------------------------------------------------------

# The clocks are asynchronous. The crossings are req into the framer's
# synchronizer, ack and done into the core's, and the output unit's
# reads of the held decisions and status word, which the handshake
# keeps still. Each is bounded by one core period of the faster grade
# and has no hold check.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_framer]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_framer] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_framer]
set_false_path -hold -from [get_clocks clk_framer] -to [get_clocks clk_core]
