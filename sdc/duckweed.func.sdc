# duckweed in functional operation
set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE is not the TAP's instruction, so test mode is low
hold_register {*test_mode$*} 0
# The datapath owns the memories while MBIST is idle
hold_register {*mbist_enable$*} 0

source $sdc_dir/duckweed.ports.tcl
