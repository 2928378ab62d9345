# duckweed while MBIST runs
set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# Scan shift is off while MBIST runs
set_case_analysis 0 [get_ports scan_en]
# RUNBIST is the TAP's instruction, not SCAN_MODE, so test mode is low
hold_register {*test_mode$*} 0
# The controller holds the memories for the whole run
hold_register {*mbist_enable$*} 1

source $sdc_dir/duckweed.ports.tcl
