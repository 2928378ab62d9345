# Detailed route

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 8_grt

# The router also writes its markers after every iteration, to 9_drt_drc.rpt-N.rpt, so
# that a run stopped by hand still shows where its last markers are.
set drc_report $report_dir/9_drt_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -output_maze $build_dir/9_drt_maze.log -verbose 1

# Markers
# The router writes one "violation type" entry for each marker it leaves.
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

check_antennas -report_file $report_dir/9_drt_antenna.rpt
tee -quiet -file $report_dir/9_drt_wire_length.rpt {report_wire_length -detailed_route -summary}

set channel [open $report_dir/9_drt.rpt w]
puts $channel [format "%-22s %d" router_markers $markers]
close $channel
puts [exec cat $report_dir/9_drt.rpt]

if {$markers > 0} {
  write_db $build_dir/9_drt_markers.odb
  error "detailed route left $markers markers (see $drc_report)"
}
save_checkpoint 9_drt
