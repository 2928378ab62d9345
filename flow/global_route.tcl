# Global route, and timing repair against its parasitics

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 7_cts

# Reserve
# The platform keeps a quarter of each layer's tracks back. With the tree and the hold
# buffers the stage's edge bands overflowed by 2 on M4 after repair (GRT-0704 proposes
# 20%), and each full reroute moved clock leaves in those bands by up to 60 ps, so the
# stage held back a fifth and repairs only once. Once registers were stored inverted the
# stage's core, sized from its synthesis, came out 4% smaller, and its repair at a fifth
# overflowed by 112 in the lanes' pipeline region, while at 15% it routed without
# overflow, so the stage now holds back 15%. The top holds back a
# tenth. That was set while its hold cells crowded the west pin strip (3,194 overflow
# with a fifth held back, 2,377 with a tenth), before larger hold cells and delay-cell
# port buffers cleared the strip; the top as it stands has not been routed with a fifth.
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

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

# End of the step
# The technology LEF of ASAP7 holds no antenna rules, so check_antennas finds nothing
# there; it stays for a kit or a macro LEF that has them.
proc finish_global_route {} {
  check_antennas -report_file $::report_dir/8_grt_antenna.rpt
  estimate_parasitics -global_routing
  check_constraints 8_grt
  report_routed_step 8_grt
  tee -quiet -file $::report_dir/8_grt_wire_length.rpt {report_wire_length -global_route -summary}
  save_checkpoint 8_grt
}

set overflow [route_globally -congestion_report_file $report_dir/8_grt_congestion.rpt -allow_congestion -verbose]
if {$overflow > 0} {
  write_db $build_dir/8_grt_congested.odb
  error "global route: total overflow $overflow (markers in $report_dir/8_grt_congestion.rpt)"
}

# Repair against the global route
# The SDC is read again on the routes' parasitics, so that the port budgets count from
# the register that sign-off takes as the mean: chosen before them, it sat 15 ps away,
# and sign-off found -6 ps on scan inputs that this step had closed. The margins cover
# what detailed routing and extraction added on the first routed run: 20% of slew
# (vec_out_data D pins reached 386 ps against 320) and a little hold at FF.
# The repaired nets are routed incrementally, so that the other routes, the clock's
# among them, keep the parasitics that repair saw.
# At the top, legalising the repaired cells in regions at 75% moved every cell by 1.2 um
# on average, and no route of the result converged (runs/top_first_signoff.rst), so the
# top skips this repair.
estimate_parasitics -global_routing
read_constraints_after_tree
if {!$::env(GLOBAL_ROUTE_REPAIR)} {
  finish_global_route
  exit
}
report_routed_step 8_grt_repair
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_hold_in_every_mode 7
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $report_dir/8_grt_congestion_repair.rpt -allow_congestion -verbose]
if {$overflow > 0} {
  write_db $build_dir/8_grt_congested.odb
  error "global route after repair: total overflow $overflow"
}
check_placement -verbose -report_file_name $report_dir/8_grt_placement.rpt
connect_supply
finish_global_route
