# duckweed in scan capture
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# scan_en is left free in capture, so that its paths to the scan flops and the clock
# gates are timed against its budget. The shift paths are then timed here as well.
# SCAN_MODE stays the TAP's instruction for the whole pattern, holding test mode high
hold_register {*test_mode$*} 1
# The TAP stays idle with trst_n high until the patterns end
set_case_analysis 1 [get_ports trst_n]

source $sdc_dir/duckweed.ports.tcl
