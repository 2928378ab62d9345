# Clock, port loads and derates of duckweed_stage, for every mode

# clk_core
# The tester runs shift and capture at 10 ns.
set core_period [expr {$sdc_mode in {shift capture} ? 10000.0 : 941.176}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sum memories have a typical view only, so they take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
