# Global route, and timing repair against its parasitics

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 7_cts

# Overflow
# Detailed routing starts only from a global route without overflow. A congested
# result is kept as 8_grt_congested.odb, with its markers, for the picture.
proc route_globally {args} {
  tee -variable log [list global_route {*}$args]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global route: no congestion table in the log"
  }
  return $overflow
}

set overflow [route_globally -congestion_report_file $report_dir/8_grt_congestion.rpt -allow_congestion -verbose]
if {$overflow > 0} {
  write_db $build_dir/8_grt_congested.odb
  error "global route: total overflow $overflow (markers in $report_dir/8_grt_congestion.rpt)"
}

# Repair against the global route, then a full reroute
# An incremental route of the repaired nets left 2 overflows on M4, and after a second
# repair stopped with GRT-0232, where a full route of the same placement left none.
# The new routes move slack by some 20 ps, so a second round follows. Its hold repair
# has no margin: at 5 ps it took 407 endpoints, most within 1 ps, and their buffers
# overflowed the edge bands again (660).
proc repair_and_reroute {round hold_margin} {
  estimate_parasitics -global_routing
  report_routed_step 8_grt_round$round
  repair_design
  repair_timing -setup -setup_margin 5
  repair_hold_in_every_mode $hold_margin
  detailed_placement
  set overflow [route_globally -congestion_report_file $::report_dir/8_grt_congestion_round$round.rpt \
    -allow_congestion -verbose]
  if {$overflow > 0} {
    write_db $::build_dir/8_grt_congested.odb
    error "global route after repair round $round: total overflow $overflow"
  }
}
repair_and_reroute 1 5
repair_and_reroute 2 0
check_placement -verbose -report_file_name $report_dir/8_grt_placement.rpt
connect_supply

# Antennas
# The technology LEF of ASAP7 holds no antenna rules, so this finds nothing there; it
# stays for a kit or a macro LEF that has them.
check_antennas -report_file $report_dir/8_grt_antenna.rpt

estimate_parasitics -global_routing
check_constraints 8_grt
report_routed_step 8_grt
report_wire_length -global_route -summary > $report_dir/8_grt_wire_length.rpt
save_checkpoint 8_grt
