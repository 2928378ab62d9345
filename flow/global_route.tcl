# Global route, and timing repair against its parasitics

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 7_cts

# Reserve
# The platform keeps a quarter of each layer's tracks back. With the tree and the hold
# buffers the stage's edge bands overflowed by 2 on M4 after repair (GRT-0704 proposes
# 20%), and each full reroute moved clock leaves in those bands by up to 60 ps, so the
# stage routes with a fifth held back and repairs only once. At the top, the hold
# buffers of the fresh vector's inputs crowd the west pin strip, where a fifth held
# back left 3,194 overflow, nearly all of it one or two tracks a tile on M6, so the
# top holds back a tenth.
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
# The stage routes its repaired nets incrementally, so that the other routes, the
# clock's among them, keep the parasitics that repair saw. At the top, the incremental
# route after repair rerouted 7,763 nets in 38 minutes and ended 128,781 over, so the top
# routes again from scratch.
estimate_parasitics -global_routing
read_constraints_after_tree
report_routed_step 8_grt_repair
set incremental [expr {$::env(GLOBAL_ROUTE_INCREMENTAL) ? {-end_incremental} : {}}]
if {$incremental ne ""} {
  global_route -start_incremental
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_hold_in_every_mode 7
detailed_placement
set overflow [route_globally {*}$incremental -congestion_report_file $report_dir/8_grt_congestion_repair.rpt -allow_congestion -verbose]
if {$overflow > 0} {
  write_db $build_dir/8_grt_congested.odb
  error "global route after repair: total overflow $overflow"
}
check_placement -verbose -report_file_name $report_dir/8_grt_placement.rpt
connect_supply

# Antennas
# The technology LEF of ASAP7 holds no antenna rules, so this finds nothing there; it
# stays for a kit or a macro LEF that has them.
check_antennas -report_file $report_dir/8_grt_antenna.rpt

estimate_parasitics -global_routing
check_constraints 8_grt
report_routed_step 8_grt
tee -quiet -file $report_dir/8_grt_wire_length.rpt {report_wire_length -global_route -summary}
save_checkpoint 8_grt
