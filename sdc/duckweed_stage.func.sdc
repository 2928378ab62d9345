# duckweed_stage in functional operation
set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed_stage.common.tcl

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# The sum memories run their own paths, not the scan bypass
set_case_analysis 0 [get_ports test_mode]
# The datapath owns the sum memories while MBIST is idle
set_case_analysis 0 [get_ports mbist_enable]

source $sdc_dir/duckweed_stage.ports.tcl
