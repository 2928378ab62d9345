# Settings and procedures of the functional patch's layout steps

source [file dirname [info script]]/route_common.tcl

# Patch cells
# The cone step names every cell it adds with the patch prefix, except a new register,
# which keeps the name that synthesis gave it. Repair's cells take the prefix too.
set prefix eco_
set channel [open $build_dir/10_cones.rpt]
set cones_report [read $channel]
close $channel
set new_registers [lmap {match name} [regexp -all -inline -line {^new_register_cell (\S+)$} $cones_report] {set name}]
set new_register_clocks [dict create]
foreach {match name clock} [regexp -all -inline -line {^new_register_clock (\S+) (\S+)$} $cones_report] {
  dict set new_register_clocks $name $clock
}

proc patch_cell {inst} {
  return [expr {[string match $::prefix* [$inst getName]] || [string map {\\ ""} [$inst getName]] in $::new_registers}]
}

# Legalisation of the patch's cells, with every start cell locked
proc legalise_patch_cells {report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![patch_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report
}
