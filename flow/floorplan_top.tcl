# Top-level floorplan: the ingress region, the stages in one row, the output region

source [file dirname [info script]]/common.tcl

read_physical_views
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints
check_constraints 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set package [read_package $::env(PACKAGE_FILE)]
set lanes [dict get $package LANES]
set stages [dict get $package STAGES]
set element_width [dict get $package ELEMENT_WIDTH]

# Stage order
# Each stage's vector input is driven by the stage before it; the first is driven
# from the ingress logic.
set stage_instances [instances_of duckweed_stage]
if {[llength $stage_instances] != $stages} {
  error "[llength $stage_instances] stage instances in the netlist, STAGES is $stages"
}
proc driving_stage {stage} {
  set net [[$stage findITerm vec_in_valid] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "duckweed_stage"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set chain {}
foreach stage $stage_instances {
  if {[driving_stage $stage] eq ""} {
    lappend chain $stage
  }
}
while {[llength $chain] < $stages} {
  set next ""
  foreach stage $stage_instances {
    if {[driving_stage $stage] eq [lindex $chain end]} {
      set next $stage
    }
  }
  if {$next eq ""} {
    error "stages do not form one chain"
  }
  lappend chain $next
}
puts "Stage order: [lmap stage $chain {$stage getName}]"

# Outline
# West to east: the ingress region, the stages with channels between them, the output
# region. A south channel under the stages carries the scan, MBIST and reset wiring to
# their south pins.
set margin 1.08
set site_width 0.054
set row_height 0.27
set stage_master [[lindex $chain 0] getMaster]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]
set channel [expr {$site_width * round(6.0 / $site_width)}]
set south_channel [expr {$row_height * round(15.0 / $row_height)}]
# place_macro moves a block by up to a track pitch to put its pins on tracks, so the
# core leaves a little room above the stages. The grid also joins VSS on M7 in that
# strip: with 1.08 um above stages 103.41 um tall, pdngen left it unjoined (PDN-0179).
set north_gap 2.16
set core_height [expr {$south_channel + $stage_height + $north_gap}]

# Cell area by region
# The output region holds the registers and inverters that drive the east ports, and
# the ingress region every other cell of the top. Flops count as their scan twins, and
# each signal port gets the buffer that repair puts beside it. Global placement
# targets ten points above the regions' utilisation (PLACE_DENSITY in flow.mk).
set region_utilisation 0.5
set macro_halo 1.08
set port_buffer_area [expr {[microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * $row_height}]
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge suffix]} {
    set master [[ord::get_db] findMaster SDF$edge$suffix]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set east_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(out|pt_out)_(valid|data\[[0-9]+\])$} [$bterm getName]]} {
    lappend east_ports $bterm
  }
}
set output_cells [dict create]
foreach bterm $east_ports {
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [dict exists $output_cells [$inst getName]]} {
        continue
      }
      dict set output_cells [$inst getName] $inst
      if {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
}
set output_area [expr {[llength $east_ports] * $port_buffer_area}]
foreach inst [dict values $output_cells] {
  set output_area [expr {$output_area + [placed_area $inst]}]
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND CLOCK}} {
    incr signal_ports
  }
}
set ingress_area [expr {($signal_ports - [llength $east_ports]) * $port_buffer_area}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $output_cells [$inst getName]]} {
    set ingress_area [expr {$ingress_area + [placed_area $inst]}]
  }
}

# Output region
# Its cells gather beside the last stage's east pins, so its width comes from their
# area at the region utilisation over the height of those pins.
set east_low 1e9
set east_high -1e9
foreach mterm [$stage_master getMTerms] {
  if {[regexp {^(vec|bus)_out_} [$mterm getName]]} {
    set box [$mterm getBBox]
    set east_low [expr {min($east_low, [microns [$box yMin]])}]
    set east_high [expr {max($east_high, [microns [$box yMax]])}]
  }
}
set output_width [expr {$site_width * ceil(($macro_halo + \
  $output_area / ($region_utilisation * ($east_high - $east_low))) / $site_width)}]

# Ingress region
# Its cells and the bitmap and job memories at the region utilisation over the core's
# height, but at least as wide as its north edge needs for the recirculated vector's
# pins at 45% of the M5 and M7 tracks, which leaves room for the M7 straps and two
# tracks between pins on one layer. The memories stand in a column 4.32 um from the
# west edge, whose strip is left to the fresh vector's pin wires.
set memory_offset 4.32
set memory_area 0.0
set column_height 0.0
foreach master {fakeram7_64x28 fakeregfile_64x64} {
  foreach memory [instances_of $master] {
    set width [expr {[microns [[$memory getMaster] getWidth]] + 2 * $macro_halo}]
    set height [expr {[microns [[$memory getMaster] getHeight]] + 2 * $macro_halo}]
    set memory_area [expr {$memory_area + $width * $height}]
    set column_height [expr {$column_height + $height}]
  }
}
set memory_area [expr {$memory_area + $memory_offset * $column_height}]
set area_width [expr {$macro_halo + ($ingress_area / $region_utilisation + $memory_area) / $core_height}]

set recirc_pins [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] recirc_*]
set tracks_per_micron 0.0
foreach layer_name {M5 M7} {
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [[$tech findLayer $layer_name] getPitch]]}]
}
set pin_width [expr {[llength $recirc_pins] / (0.45 * $tracks_per_micron)}]
set ingress_width [expr {$site_width * ceil(max($area_width, $pin_width) / $site_width)}]

puts [format "Output region: %d cells and %d port buffers, %.1f um2, %.3f um wide beside east pins over %.2f um" \
  [dict size $output_cells] [llength $east_ports] $output_area $output_width [expr {$east_high - $east_low}]]
puts [format "Ingress region: %.1f um2 of cells and port buffers, %.1f um2 of memories; %.2f um for the area, %.2f um for the north pins" \
  $ingress_area $memory_area $area_width $pin_width]

set core_width [expr {$ingress_width + $stages * $stage_width + ($stages - 1) * $channel + $output_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Top outline %.3f x %.3f um: ingress %.3f, stages %.3f x %.3f, channels %.3f, output %.3f, south channel %.3f um" \
  $die_width $die_height $ingress_width $stage_width $stage_height $channel $output_width $south_channel]

# Stages
set stage_y [expr {$margin + $south_channel}]
set x [expr {$margin + $ingress_width}]
foreach stage $chain {
  place_macro -macro_name [$stage getName] -location [list $x $stage_y] -orientation R0
  $stage setPlacementStatus FIRM
  set x [expr {$x + $stage_width + $channel}]
}

# Channels between stages hold no cells
set channels {}
foreach west [lrange $chain 0 end-1] east [lrange $chain 1 end] {
  set low [[$west getBBox] xMax]
  set high [[$east getBBox] xMin]
  set box [list [microns $low] [microns [[$west getBBox] yMin]] [microns $high] [microns [[$west getBBox] yMax]]]
  create_blockage -region $box
  lappend channels [format "%.3f" [expr {[microns $high] - [microns $low]}]]
}
puts "Channels between stages: $channels um"

# Memories
# The job table below the bitmap memory at the west end of the ingress region, both
# mirrored so that their pin edges face east, into the logic of edges 1 to 3.
set memory_x [expr {$margin + $memory_offset}]
set y $margin
foreach master {fakeram7_64x28 fakeregfile_64x64} {
  foreach memory [instances_of $master] {
    place_macro -macro_name [$memory getName] -location [list $memory_x $y] -orientation MY
    $memory setPlacementStatus FIRM
    set y [expr {$y + [microns [[$memory getMaster] getHeight]] + 2 * $macro_halo}]
  }
}

set strap_reach [expr {[dict get $strap_m5 -pitch] + [dict get $strap_m5 -width] + [dict get $strap_m5 -spacing]}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $strap_reach
check_macros $macro_halo

# West and east pins
# Each faces the stage pin that it feeds or that drives it, at the same height and on
# the same layer: the fresh vector and the bus face the first stage's inputs, the
# vector out and the bus out the last stage's outputs.
suppress_message PPL 70
set pin_length 0.2

proc pin_shape {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  return [list [[$shape getTechLayer] getName] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set used_heights [dict create M4 {} M6 {}]
proc place_facing {top_name stage pin_name x} {
  lassign [pin_shape $stage $pin_name] layer y
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $top_name -layer $layer -location [list $x $y] -pin_size [list $::pin_length $width] -force_to_die_boundary
  dict lappend ::used_heights $layer $y
}

set first [lindex $chain 0]
set last [lindex $chain end]
set faced {}
foreach {top_prefix stage_prefix stage x} [list \
    fresh vec_in $first 0 \
    pt_in bus_in $first 0 \
    out vec_out $last $die_width \
    pt_out bus_out $last $die_width] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${top_prefix}_(valid|data\\\[\[0-9\]+\\\])\$" $name -> suffix]} {
      place_facing $name $stage ${stage_prefix}_$suffix $x
      lappend faced $name
    }
  }
}

# fresh_ready takes an M4 track 1 um below the lowest pin that faces a stage, since
# the stage-facing pins leave no free track between them
set lowest [tcl::mathfunc::min {*}[dict get $used_heights M4] {*}[dict get $used_heights M6]]
set ready_y [lindex [track_positions M4 [expr {$lowest - 1.05}] [expr {$lowest - 0.95}]] 0]
place_pin -pin_name fresh_ready -layer M4 -location [list 0 $ready_y] \
  -pin_size [list $pin_length [microns [[$tech findLayer M4] getWidth]]] -force_to_die_boundary
lappend faced fresh_ready

# North pins
# The recirculated vector over the ingress region on M5 and M7, west to east in the
# stage's zone order, clear of the M7 supply straps.
set group_bits [expr {$lanes * $element_width}]
set metadata_base [expr {$stages * $group_bits}]
set phv_width [expr {$metadata_base + [dict get $package METADATA_WIDTH]}]
set north_order {}
set group_order [concat 0 [expr {$stages - 1}]]
for {set group 1} {$group < $stages - 1} {incr group} {
  lappend group_order $group
}
foreach group $group_order {
  for {set bit 0} {$bit < $group_bits} {incr bit} {
    lappend north_order "recirc_data\[[expr {$group * $group_bits + $bit}]\]"
  }
}
for {set bit $metadata_base} {$bit < $phv_width} {incr bit} {
  lappend north_order "recirc_data\[$bit\]"
}
lappend north_order recirc_valid recirc_ready
if {[llength $north_order] != [llength $recirc_pins]} {
  error "[llength $recirc_pins] recirc pins, [llength $north_order] in the plan's order"
}

set north_low [expr {$margin + 1.0}]
set north_high [expr {$margin + $ingress_width - 1.0}]
set slots [pin_slots [llength $north_order] {M5 2 M7 2} $north_low $north_high \
  [dict create M7 [strap_bands $strap_m7 $margin [expr {$margin + $core_width}]]]]
foreach name $north_order slot $slots {
  lassign $slot layer x
  set width [microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -pin_size [list $width $pin_length] -force_to_die_boundary
  lappend faced $name
}

# South pins
# On M5, clear of the top's M5 straps. AHB, TAP, fabric clock and reset, scan enable
# and scan inputs under the ingress region, the core clock and reset at the middle, and
# each scan output under the last stage's pin of its chain.
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $faced} {
    lappend south_pins [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary [lsearch -all -inline -glob $south_pins scan_in*]]
set scan_outputs [lsort -dictionary [lsearch -all -inline -glob $south_pins scan_out*]]
set core_pins [lsearch -all -inline -regexp $south_pins {^(clk_core|rst_core_n)$}]
set west_group {}
foreach name [lsort -dictionary $south_pins] {
  if {$name ni $scan_inputs && $name ni $scan_outputs && $name ni $core_pins && $name ne "scan_en"} {
    lappend west_group $name
  }
}
lappend west_group scan_en {*}$scan_inputs

set m5_bands [dict create M5 [strap_bands $strap_m5 $margin [expr {$margin + $core_width}]]]
set m5_width [microns [[$tech findLayer M5] getWidth]]
set middle [expr {$die_width / 2}]
foreach {names low high} [list \
    $west_group [expr {$margin + 1.0}] [expr {$margin + $ingress_width - 1.0}] \
    $core_pins [expr {$middle - 1.0}] [expr {$middle + 1.0}]] {
  if {![llength $names]} {
    continue
  }
  foreach name $names slot [pin_slots [llength $names] {M5 2} $low $high $m5_bands] {
    lassign $slot layer x
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $m5_width $pin_length] -force_to_die_boundary
  }
}

# Scan outputs
# Spread under the last stage and the output region, the outputs ran 35 um on average
# from the last stage's scan pins (983 um in all, 4% of the top's stitching). Each now
# takes the free slot nearest below its chain's pin, in the pins' order.
set last_x [microns [[$last getBBox] xMin]]
set east_x [expr {$die_width - $margin - 1.0}]
set slots [free_slots {M5 2} $last_x $east_x $m5_bands]
set targets {}
foreach name $scan_outputs {
  set box [[$last findITerm $name] getBBox]
  lappend targets [list $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set next 0
foreach target [lsort -real -index 1 $targets] {
  lassign $target name x
  if {$next >= [llength $slots]} {
    error "no slot left for $name"
  }
  set best $next
  for {set k $next} {$k < [llength $slots]} {incr k} {
    if {abs([lindex $slots $k 1] - $x) < abs([lindex $slots $best 1] - $x)} {
      set best $k
    }
  }
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $best 1] 0] -pin_size [list $m5_width $pin_length] -force_to_die_boundary
  set next [expr {$best + 1}]
}

report_step 2_floorplan
save_checkpoint 2_floorplan
