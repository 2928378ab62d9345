# Timing-driven global placement

source [file dirname [info script]]/common.tcl

open_checkpoint 4_scan
set block [ord::get_db_block]

# Target density
# Ten points above the cells' share of the free rows, so that repair has room.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.95, $cell_area / $row_area + 0.10)}]
puts [format "Cells fill %.1f%% of the rows, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_step 5_gpl
save_checkpoint 5_gpl
