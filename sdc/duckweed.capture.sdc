# duckweed in scan capture
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# Capture takes the functional inputs of every scan flop
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE stays the TAP's instruction for the whole pattern, holding test mode high
hold_register {*test_mode$*} 1
# The TAP stays idle with trst_n high until the patterns end
set_case_analysis 1 [get_ports trst_n]

source $sdc_dir/duckweed.ports.tcl
