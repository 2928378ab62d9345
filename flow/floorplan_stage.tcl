# Stage partition floorplan

source [file dirname [info script]]/common.tcl

read_physical_views
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints
check_constraints 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sizes
# LANES comes from the package and must agree with the sum memories in the netlist.
set package [read_package $::env(PACKAGE_FILE)]
set lanes [dict get $package LANES]
set stages [dict get $package STAGES]
set element_width [dict get $package ELEMENT_WIDTH]
set memories [instances_of fakeregfile_128x64]
if {[llength $memories] != $lanes / 2} {
  error "[llength $memories] sum memories in the netlist, LANES/2 is [expr {$lanes / 2}]"
}

# Outline
# The die is 1.5 times as tall as wide, and the core starts at 52% of the synthesised
# cell and memory area.
set utilisation 0.52
set aspect 1.5
set margin 1.08
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $memory_area) / $utilisation}]

# (W - 2m)(aspect W - 2m) = core area, solved for the die width W
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {$site_width * round(($die_width - 2 * $margin) / $site_width)}]
set core_height [expr {$row_height * round(($aspect * $die_width - 2 * $margin) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Stage outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, memories %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $memory_area]

# Memory row
# Along the south edge, in pairs: the first memory mirrored (MY) so that its pin edge
# faces east, the second as drawn (R0), with the pair's lane channel between the pin
# edges. An odd count ends with a single mirrored memory. Lane channels are twice as
# wide as the gaps beside each pair.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set pairs [expr {([llength $memories] + 1) / 2}]
set free_width [expr {$core_width - [llength $memories] * $memory_width}]
set gap [expr {$free_width / (3 * $pairs + 1)}]
set lane_channel [expr {2 * $gap}]

set x [expr {$margin + $gap}]
set y $margin
foreach {first second} $memories {
  set snapped [expr {$margin + $site_width * round(($x - $margin) / $site_width)}]
  place_macro -macro_name [$first getName] -location [list $snapped $y] -orientation MY
  set x [expr {$x + $memory_width + $lane_channel}]
  if {$second ne ""} {
    set snapped [expr {$margin + $site_width * round(($x - $margin) / $site_width)}]
    place_macro -macro_name [$second getName] -location [list $snapped $y] -orientation R0
    set x [expr {$x + $memory_width}]
  }
  set x [expr {$x + $gap}]
}
foreach memory $memories {
  $memory setPlacementStatus FIRM
}

# Row pieces narrower than 5.6 um are removed, so that the gaps beside the pairs are
# left to routing.
set memory_halo 1.08
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo -row_min_width 5.6
check_macros $memory_halo
puts [format "Memory row: %d memories, lane channels %.2f um, gaps %.2f um" \
  [llength $memories] $lane_channel $gap]

# West and east pins
# The vector and the bus enter west and leave east, bit for bit at the same height and
# on the same layer, so that a stage's outputs face the next stage's inputs across a
# straight channel. Zones from the memory row northwards: the stage's own element group
# (it enters next to the row), the last group (where the sums leave), the other groups
# in order, then the metadata, then the bus. No group moves more than two zones.
set group_bits [expr {$lanes * $element_width}]
set metadata_base [expr {$stages * $group_bits}]
set phv_width [expr {$metadata_base + [dict get $package METADATA_WIDTH]}]
set bus_width [dict get $package BUS_WIDTH]
set group_order [concat 0 [expr {$stages - 1}]]
for {set group 1} {$group < $stages - 1} {incr group} {
  lappend group_order $group
}

proc edge_order {vector bus} {
  set names {}
  foreach group $::group_order {
    for {set bit 0} {$bit < $::group_bits} {incr bit} {
      lappend names "${vector}_data\[[expr {$group * $::group_bits + $bit}]\]"
    }
  }
  for {set bit $::metadata_base} {$bit < $::phv_width} {incr bit} {
    lappend names "${vector}_data\[$bit\]"
  }
  lappend names ${vector}_valid ${bus}_valid
  for {set bit 0} {$bit < $::bus_width} {incr bit} {
    lappend names "${bus}_data\[$bit\]"
  }
  return $names
}
set west_pins [edge_order vec_in bus_in]
set east_pins [edge_order vec_out bus_out]

foreach name [concat $west_pins $east_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    error "edge pin $name not in the netlist"
  }
}
set edge_names [concat $west_pins $east_pins]
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $edge_names [$bterm getName]] < 0} {
    lappend south_pins [$bterm getName]
  }
}

# The pins stand north of the memory row. The macros block M1 to M4, so a pin beside
# the row sent its net over the macros on M6 alone, which overflowed there. M4 takes
# every track and M6 every other one, which fits both edges above the row.
set row_top 0.0
foreach memory $memories {
  set row_top [expr {max($row_top, [microns [[$memory getBBox] yMax]])}]
}
set pin_low [expr {$row_top + $memory_halo}]
set edge_margin 2.0
set pin_high [expr {$die_height - $edge_margin}]

# place_pin moves each pin just inside the die and onto the track; that is expected.
suppress_message PPL 70
set pin_length 0.2
set slots [pin_slots [llength $west_pins] {M4 1 M6 2} $pin_low $pin_high \
  [dict create M6 [strap_bands $strap_m6 $margin [expr {$margin + $core_height}]]]]
set layer_count [dict create M4 0 M6 0]
foreach west $west_pins east $east_pins slot $slots {
  lassign $slot layer y
  set width [microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  dict incr layer_count $layer
}
puts [format "Edge pins: %d a side from %.3f to %.3f um, %d on M4 and %d on M6" \
  [llength $slots] [lindex $slots 0 1] [lindex $slots end 1] [dict get $layer_count M4] [dict get $layer_count M6]]

# South pins
# Configuration and test pins on M5, in the gaps and lane channels of the memory row
# and off the M5 straps, scan inputs westmost and scan outputs eastmost, the clock
# near the middle.
set scan_inputs [lsearch -all -inline -glob $south_pins scan_in*]
set scan_outputs [lsearch -all -inline -glob $south_pins scan_out*]
set others {}
foreach name $south_pins {
  if {$name ni $scan_inputs && $name ni $scan_outputs && $name ne "clk_core"} {
    lappend others $name
  }
}
set others [lsort -dictionary $others]
set middle [expr {[llength $others] / 2}]
set south_order [concat [lsort -dictionary $scan_inputs] [lrange $others 0 [expr {$middle - 1}]] \
  clk_core [lrange $others $middle end] [lsort -dictionary $scan_outputs]]

set blocked [strap_bands $strap_m5_stage $margin [expr {$margin + $core_width}]]
foreach strap [list $strap_m5_stage_edge $strap_m5_stage_west] {
  lappend blocked {*}[strap_bands $strap $margin [expr {$margin + [dict get $strap -offset] + [dict get $strap -width]}]]
}
foreach memory $memories {
  set box [$memory getBBox]
  lappend blocked [list [expr {[microns [$box xMin]] - $memory_halo}] [expr {[microns [$box xMax]] + $memory_halo}]]
}
set columns {}
foreach x [track_positions M5 [expr {$margin + $edge_margin}] [expr {$die_width - $margin - $edge_margin}]] {
  set free 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend columns $x
  }
}
if {[llength $columns] < 2 * [llength $south_order]} {
  error "[llength $columns] M5 tracks free on the south edge for [llength $south_order] pins"
}
set m5_width [microns [[$tech findLayer M5] getWidth]]
set step [expr {double([llength $columns]) / [llength $south_order]}]
set k 0
foreach name $south_order {
  set x [lindex $columns [expr {int(($k + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list $m5_width $pin_length] -force_to_die_boundary
  incr k
}

report_step 2_floorplan
save_checkpoint 2_floorplan
