# Port budgets of duckweed_stage, for every mode

# Every port with a budget is registered inside, and the register at the far end sits
# across a channel of at most 12 um. The split of the core cycle between the launching
# block, the channel and the capturing block gives the delays below, unchanged in shift
# and capture, where the same paths have a longer cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# clk_core: vector, bus, reset, strap and MBIST broadcast
set stage_inputs [get_ports {vec_in_* bus_in_* rst_n stage_index* mbist_*} -filter "direction == input"]
set_input_delay {*}$outside -max 460 $stage_inputs
set_input_delay {*}$outside -min 20 $stage_inputs

set stage_outputs [get_ports {vec_out_* bus_out_* mbist_fail*}]
set_output_delay {*}$outside -max 513 $stage_outputs
set_output_delay {*}$outside -min -12 $stage_outputs

# clk_core: scan segment
# A lockup latch, open while the clock is low, drives every scan_in and scan_out, so the
# chain's stage-to-stage path starts at the falling edge and has half a cycle.
set_input_delay {*}$outside -clock_fall -max 260 [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 242 [get_ports scan_out*]
set_output_delay {*}$outside -min -12 [get_ports scan_out*]
