# Clocks, port loads and derates of duckweed, for every mode

# Clocks
# The tester drives clk_core and clk_fabric from one generator in shift and capture, so
# there they share one 10 ns waveform and are timed together.
set test_clocks [expr {$sdc_mode in {shift capture}}]
create_clock -name clk_core -period [expr {$test_clocks ? 10000.0 : 941.176}] [get_ports clk_core]
create_clock -name clk_fabric -period [expr {$test_clocks ? 10000.0 : 2000.0}] [get_ports clk_fabric]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the margin. The stages' sum
# memories are loaded only when both levels are timed flat.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set sum_memory [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sum_memory]} {
  set_timing_derate -cell_delay -early 0.90 $sum_memory
  set_timing_derate -cell_delay -late 1.10 $sum_memory
}

# Test controls
# Test mode and the MBIST enable are register outputs inside the top. Synthesis names
# each flop after the register it holds, and the flops have only an inverted output, so
# the value is set on whichever output the flop has. A pattern that finds no register
# stops the read.
proc hold_register {pattern value} {
  set held 0
  foreach register [all_registers -cells] {
    if {![string match $pattern [get_full_name $register]]} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set inverted [string match *N [get_property $pin lib_pin_name]]
      set_case_analysis [expr {$inverted ? 1 - $value : $value}] $pin
      incr held
    }
  }
  if {!$held} {
    error "no register matches $pattern"
  }
}
