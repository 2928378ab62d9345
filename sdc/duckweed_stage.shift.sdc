# duckweed_stage in scan shift
set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed_stage.common.tcl

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# SCAN_MODE holds test mode high for the whole pattern
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/duckweed_stage.ports.tcl
