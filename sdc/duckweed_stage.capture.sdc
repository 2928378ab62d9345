# duckweed_stage in scan capture
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/duckweed_stage.common.tcl

# scan_en is left free in capture, so that its paths to the scan flops and the clock
# gates are timed against its budget. The shift paths are then timed here as well.
# SCAN_MODE holds test mode high for the whole pattern
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/duckweed_stage.ports.tcl

# scan_en
# The top's pin budget is 4 ns, and we allow the top 1 ns more to bring scan_en to the
# stage. Flat timing checks the whole path.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
