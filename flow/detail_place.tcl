# Detailed placement and the placed reports

source [file dirname [info script]]/common.tcl

open_checkpoint 5_repair

detailed_placement

# Legalisation lengthened a few nets past the slew limit that repair had just met, so
# they are repaired again and the new buffers and sizes legalised.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_dpl_placement.rpt
check_macros 1.08
connect_supply

estimate_parasitics -placement
check_constraints 6_dpl
report_step 6_dpl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_dpl_electrical.rpt

save_checkpoint 6_dpl
write_verilog $build_dir/6_dpl.v
