# Abstract of the placed block: LEF, or the timing view of the one corner loaded

source [file dirname [info script]]/common.tcl

# The block owns its routing layers over the whole outline, so their obstructions are
# widened to the outline. write_abstract_lef stops them at the last shape, which left
# a strip along the north edge where the top's M6 straps ran over the stage.
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/6_dpl.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  set box [[ord::get_db_block] getDieArea]
  set outline [format "RECT 0 0 %.3f %.3f ;" [microns [$box dx]] [microns [$box dy]]]
  set channel [open $build_dir/$level.lef]
  set lef [read $channel]
  close $channel
  set obstruction_start [string first "\n  OBS" $lef]
  set head [string range $lef 0 $obstruction_start]
  set obstructions [string range $lef [expr {$obstruction_start + 1}] end]
  regsub -all {(LAYER M[1-6] ;\s*\n)(\s*)RECT[^;]*;} $obstructions "\\1\\2$outline" obstructions
  set channel [open $build_dir/$level.lef w]
  puts -nonewline $channel $head$obstructions
  close $channel
  exit
}

# Timing view
# write_timing_model counts the clock port's driving cell into every arc, so the
# constraints are read without set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

open_checkpoint 6_dpl
estimate_parasitics -placement
set corner [string tolower $::env(CORNERS)]
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$level.$corner.lib
