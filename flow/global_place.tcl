# Timing-driven global placement

source [file dirname [info script]]/common.tcl

open_checkpoint 4_scan
set block [ord::get_db_block]

# Target density
# Ten points above the cells' share of the free rows, so that repair has room. The
# top's rows include the south channel, which is meant to stay nearly empty, so the
# top gives its density from its regions' utilisation instead (PLACE_DENSITY).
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
if {$::env(PLACE_DENSITY) ne ""} {
  set density $::env(PLACE_DENSITY)
}
puts [format "Cells fill %.1f%% of the rows, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

# Pin escape
# Repair puts a buffer beside every port. The placer had already filled the rows next
# to the dense pin edges, which then ended near 100% and overflowed in global routing.
# For global placement only, a partial blockage holds an 8 um strip along each edge
# with more than four pins a micron, over the pins' span, to the target density less
# the share that the port buffers will take.
set strip_depth 8.0
set port_buffer_area [expr {[microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * 0.27}]
set die [$block getDieArea]
set core [$block getCoreArea]
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [microns [$box yMin]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [microns [$box yMin]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [microns [$box xMin]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [microns [$box xMin]]
  }
}
set strips {}
dict for {edge positions} $edges {
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set count [llength $positions]
  if {$count < 4.0 * ($high - $low)} {
    continue
  }
  set share [expr {$count * $port_buffer_area / ($strip_depth * ($high - $low))}]
  set strip_density [expr {round(100 * max(0.1, $density - $share))}]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  switch $edge {
    west {set region [list $x0 $low [expr {$x0 + $strip_depth}] $high]}
    east {set region [list [expr {$x1 - $strip_depth}] $low $x1 $high]}
    north {set region [list $low [expr {$y1 - $strip_depth}] $high $y1]}
    south {set region [list $low $y0 $high [expr {$y0 + $strip_depth}]]}
  }
  lappend strips [create_blockage -region $region -max_density $strip_density]
  puts [format "Pin escape strip %s: %d pins over %.1f um, at most %d%% in %s" \
    $edge $count [expr {$high - $low}] $strip_density [lmap value $region {format %.2f $value}]]
}

global_placement -timing_driven -routability_driven -density $density

foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

estimate_parasitics -placement
report_step 5_gpl
save_checkpoint 5_gpl
