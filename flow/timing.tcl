# Timing of the final layout in one mode, from the extracted parasitics

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint final
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $build_dir/final.spef
}

# The SDC is read again on the extracted parasitics, as sign-off reads it, so that the
# port budgets count from the same register.
read_constraints_after_tree
set mode $::env(MODE)
set file $report_dir/final_$mode.rpt
set channel [open $file w]

foreach corner [string tolower $::env(CORNERS)] {
  foreach {check side} {setup max hold min} {
    puts $channel [format "%-28s %8.2f" ${check}_wns_${corner}_ps [sta::worst_slack -$side -scene $corner]]
    puts $channel [format "%-28s %8.2f" ${check}_tns_${corner}_ps [sta::total_negative_slack -$side -scene $corner]]
  }
}

# Clock pins
# Slew is the worst over the corners loaded, which is the slow one's. Latency is the
# late rising arrival at each register clock pin.
set clock_pins [get_pins -of_objects [all_registers] -filter "is_register_clock==1"]
# A register whose clock the mode stops has no arrival, and stays out.
set slews {}
set latencies {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend slews [get_property $pin slew_max]
    lappend latencies $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts $channel [format "%-28s %8.1f" clock_pin_slew_max_ps [tcl::mathfunc::max {*}$slews]]
puts $channel [format "%-28s %8.1f" clock_latency_min_ps [tcl::mathfunc::min {*}$latencies]]
puts $channel [format "%-28s %8.1f" clock_latency_mean_ps $mean]
puts $channel [format "%-28s %8.1f" clock_latency_max_ps [tcl::mathfunc::max {*}$latencies]]

# Port registers against the mean arrival
set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
set offsets {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet $port_registers] -filter "is_register_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend offsets [expr {abs($arrival - $mean)}]
  }
}
if {[llength $offsets]} {
  puts $channel [format "%-28s %8.1f (%d registers)" port_register_offset_max_ps [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
}
close $channel
puts [exec cat $file]

foreach corner [string tolower $::env(CORNERS)] {
  report_checks -path_delay max -group_path_count 5 -scenes $corner -fields {slew cap fanout} -digits 1 > $report_dir/final_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes $corner -digits 1 > $report_dir/final_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $report_dir/final_${mode}_electrical.rpt
