# ==============================================================
# nbldpc_slice.func.sdc   check-node slice, functional mode
# ==============================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------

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

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Scan enable and scan mode are held low in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Check, read and write ports
# --------------------------------------------------------------

set outside    [at_mean_arrival clk_core]
set port_share [expr {0.5 * $core_period}]

set edge_inputs  [get_ports {chk_valid chk_addr[*] chk_coef[*] rd_valid rd_addr[*] wr_valid wr_addr[*] wr_data[*]}]
set edge_outputs [get_ports {chk_busy rd_data[*]}]

set_input_delay  {*}$outside -max $port_share $edge_inputs
set_input_delay  {*}$outside -min 0.0         $edge_inputs
set_output_delay {*}$outside -max $port_share $edge_outputs
set_output_delay {*}$outside -min 0.0         $edge_outputs

# --------------------------------------------------------------
# Scan data ports
# --------------------------------------------------------------

set_input_delay  {*}$outside -max $port_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Core reset
# --------------------------------------------------------------

set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]

# rst_core_n is asynchronous and enters the reset synchronizer, so its
# path is bounded to one period of the faster grade and has no hold
# check.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
