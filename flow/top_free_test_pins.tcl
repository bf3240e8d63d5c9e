# ==============================================================
# top_free_test_pins.tcl   repair with the test pins left free
# ==============================================================

# The functional constraints hold scan_en and scan_mode low. Repair runs
# with both free, so that it also sees the scan paths, whose hold it
# must mend, and the reset pins' paths through the scan-mode bypass,
# which the shift constraints bound to one core period.
unset_case_analysis [get_ports {scan_en scan_mode}]
