# duckweed_stage while MBIST runs
set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed_stage.common.tcl

# Scan shift is off while MBIST runs
set_case_analysis 0 [get_ports scan_en]
# Memories run their own read and write paths, not the scan bypass
set_case_analysis 0 [get_ports test_mode]
# The collars own the sum memories for the whole run
set_case_analysis 1 [get_ports mbist_enable]

source $sdc_dir/duckweed_stage.ports.tcl
