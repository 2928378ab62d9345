# duckweed while the TAP changes instruction, with every path from its controls timed
set sdc_mode tap
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed.common.tcl

# Scan shift is off while the TAP is operated
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/duckweed.ports.tcl
