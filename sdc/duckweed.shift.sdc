# duckweed in scan shift
set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# SCAN_MODE stays the TAP's instruction for the whole pattern, holding test mode high
hold_register {*test_mode$*} 1
# The tester holds the resets high while it shifts, and trst_n until the patterns end
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n trst_n}]

source $sdc_dir/duckweed.ports.tcl
