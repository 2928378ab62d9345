# Global route of the placed design, for its congestion only

source [file dirname [info script]]/common.tcl

open_checkpoint 6_dpl

tee -file $report_dir/congestion.rpt [list global_route -allow_congestion \
  -congestion_report_file $report_dir/congestion_markers.rpt -verbose]
