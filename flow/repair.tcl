# Electrical and timing repair after global placement

source [file dirname [info script]]/common.tcl

open_checkpoint 5_stitch
estimate_parasitics -placement

# Test controls
# The functional constraints hold scan_en, test mode and the MBIST enable constant (on
# ports at the stage, on register outputs at the top), which keeps their nets out of
# repair_design although they switch between modes. Every case analysis is lifted for
# the electrical repair and set again before timing repair.
write_sdc -no_timestamp $report_dir/5_repair_constraints.sdc
set channel [open $report_dir/5_repair_constraints.sdc]
set held [regexp -all -inline -line {^set_case_analysis .*$} [read $channel]]
close $channel
foreach command $held {
  regexp {^set_case_analysis \S+ (.*)$} $command -> objects
  eval unset_case_analysis $objects
}
puts "Case analysis lifted for repair_design: [llength $held] settings"

# Ports
# Each switching port gets a buffer beside its pin. Input budgets count from the mean
# clock arrival with no reconvergence credit, so at the top, with some 320 ps of
# latency at FF, the derates alone leave every input register 10 to 30 ps short of hold.
# There the input's own buffer is a delay cell, which would otherwise take one to three
# hold cells an input in the pin strip.
if {$::env(PORT_INPUT_BUFFER) ne ""} {
  unset_dont_use [get_lib_cells */$::env(PORT_INPUT_BUFFER)]
  buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
  set_dont_use [get_lib_cells */$::env(PORT_INPUT_BUFFER)]
  buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L
} else {
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
}

# Long nets
# At the top, test controls cross the die from the TAP to the stages in one hop. Their
# slew passed, but the wire alone took 347 ps to the far stage, so the top caps a net's
# wire length as well.
if {$::env(MAX_WIRE_LENGTH) ne ""} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
} else {
  repair_design
}

foreach command $held {
  eval $command
}

# Setup at SS, then hold at both corners
# Clocks are still ideal, so hold repair now serves the memories' 50 ps input hold.
# The margin covers part of what the tree and the top add.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

report_step 5_repair
save_checkpoint 5_repair
