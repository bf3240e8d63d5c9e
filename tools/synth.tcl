# ==============================================================
# synth.tcl   gatesyn synthesis of one design level
# ==============================================================

# top, output folder, SDC, technology LEF, libraries, then -- and sources
lassign $argv top out_dir sdc tech_lef
set separator [lsearch -exact $argv --]
set libraries [lrange $argv 4 [expr {$separator - 1}]]
set sources   [lrange $argv [expr {$separator + 1}] end]

file mkdir $out_dir
set_thread_count 8

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# The aged standard cells come first and set the units, the SRAM
# views last.
read_liberty $libraries
read_lef -tech $tech_lef

# Scan flops are swapped in after the floorplan, clock gates come from
# the RTL wrapper, and delay cells are left to hold repair.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlygate*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_dl*
    sg13g2_antennanp
}

# --------------------------------------------------------------
# Design and rules
# --------------------------------------------------------------

read_rtl -top $top $sources

# Registers keep their RTL names and are neither joined nor inverted,
# so that the sign-off RTL check and eqcheck pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

# A level whose placed slack allows it is built for area, at high
# effort, which also builds at the default and keeps the smaller.
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) eq "area"} {
    synthesize -stages $out_dir/stages -effort high -goal area
} else {
    synthesize -stages $out_dir/stages
}

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
