# ==============================================================
# nbldpc_slice.shift.sdc   check-node slice, scan shift mode
# ==============================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Tester clock on the core clock pin
# --------------------------------------------------------------

set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# scan_mode is held high in shift mode, so the reset pin bypasses the
# synchronizer. scan_en stays free for shift and capture cycles.
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------
# Aging margins and limits
# --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [get_clocks clk_core]

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

set outside    [at_mean_arrival clk_core]
set scan_share [expr {0.4 * $shift_period}]

set scan_inputs [get_ports {scan_en scan_in[*]}]

set_input_delay  {*}$outside -max $scan_share $scan_inputs
set_input_delay  {*}$outside -min 0.0         $scan_inputs
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Check, read and write ports in capture cycles
# --------------------------------------------------------------

set edge_inputs  [get_ports {chk_valid chk_addr[*] chk_coef[*] rd_valid rd_addr[*] wr_valid wr_addr[*] wr_data[*]}]
set edge_outputs [get_ports {chk_busy rd_data[*]}]

set_input_delay  {*}$outside -max $scan_share $edge_inputs
set_input_delay  {*}$outside -min 0.0         $edge_inputs
set_output_delay {*}$outside -max $scan_share $edge_outputs
set_output_delay {*}$outside -min 0.0         $edge_outputs

# --------------------------------------------------------------
# Core reset
# --------------------------------------------------------------

set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]

# rst_core_n is asynchronous and, with the synchronizer bypassed, reaches
# every reset pin. It has no hold check, and it is bounded to 4.6 ns,
# because the top takes up to 2.0 ns of the 6.666 ns bound (one core
# period of the faster grade) to bring it to the slice pins.
set_max_delay 4.6 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
