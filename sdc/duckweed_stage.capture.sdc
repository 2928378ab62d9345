# duckweed_stage in scan capture
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed_stage.common.tcl

# Capture takes the functional inputs of every scan flop
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE holds test mode high for the whole pattern
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/duckweed_stage.ports.tcl
