# Fill, final checks, the final database and netlist, extraction and the routed reports

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 9_eco2
set block [ord::get_db_block]

# Fill
# Filler cells only: decap cells have M1 shapes, which can break spacing to the
# wires once routing is done. Each threshold flavour's implant needs its own filler.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose -report_file_name $report_dir/final_placement.rpt
connect_supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_$net.rpt
}
check_antennas -report_file $report_dir/final_antenna.rpt

# Final views
# The database and the DEF are written before extraction, which drops the router's
# patches. Cells without a timing view (taps and fill) stay out of the netlist.
save_checkpoint final
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# LEF list for the picture and the GDS
set channel [open $build_dir/final.lefs w]
puts $channel [join [concat [list $tech_lef] $cell_lefs [lmap master $memory_masters {memory_lef $master}] \
  [lmap block $blocks {file normalize [block_view $block .lef]}]] "\n"]
close $channel

# Extraction
# ASAP7 has one set of extraction rules; both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $build_dir/final.spef
}

check_constraints final
report_routed_step final
tee -quiet -append -file $report_dir/final.rpt report_design_area
tee -quiet -file $report_dir/final_wire_length.rpt {report_wire_length -detailed_route -summary}
