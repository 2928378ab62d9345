# Settings and procedures common to every OpenROAD step

source [file dirname [info script]]/platform.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
suppress_message STA 1212

# The platform's FF release of the RVT SIMPLE library is newer than its SS one, and
# its XOR, XNOR and half-adder arcs are grouped differently. OpenSTA warns once a pin.
suppress_message STA 1111

# Hardened blocks that this level instantiates, with their abstracts
set blocks $::env(BLOCKS)
proc block_view {block suffix} {
  return $::env(BLOCK_DIR_$block)/$block$suffix
}

# Supply straps
# The stage's M6 straps are its supply pins. Floorplans keep signal pins off the
# straps' tracks.
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# The stage's own M5 straps and those over its memories. Every rail needs a stack to a
# strap of its net within about a micron, and the rows at the west edge, where the input
# buffers draw the most current and the route is most crowded, get two more pairs in
# their first 6 um. pdn_stage.tcl centres the memory straps on the macro.
set strap_m5_stage {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 7.86}
set strap_m5_stage_west {-width 0.216 -spacing 0.072 -pitch 3.3 -offset 3.6 -number_of_straps 1}
set strap_m5_stage_memory {-width 0.408 -spacing 0.072 -pitch 1.92}

# The pair at the core's west edge stays 0.12 um wide. The input nets whose buffers sit
# some microns north of their pins run north in the edge's first 2 um, and with this
# pair 0.216 um wide an M3 wire of one of them crossed its VSS stack in every detailed
# route iteration from the 35th to the 53rd.
set strap_m5_stage_edge {-width 0.12 -spacing 0.072 -pitch 3.3 -offset 0.3 -number_of_straps 1}

# Top-level M7 straps between the macros. The top's north pins keep off their tracks.
set strap_m7 {-width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0}

# Top-level straps over the stages and memories, where the top routes next to no
# signals. pdn_top.tcl sets the M5 and M7 offsets for each macro.
set strap_m5_memory {-width 0.408 -spacing 0.072 -pitch 1.92}
set strap_m6_memory {-width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5}
set strap_m7_macro {-width 0.544 -spacing 0.096 -pitch 1.28}

# Top-level bump mesh, at the deck's widest M8 and M9 and their spacing for long edges.
# The first M8 strap, of VSS, lies on the core's south edge, beside the job memory in
# the south-west corner, the load farthest from a VSS bump. pdn_top.tcl sets the M9
# offset from the bump grid.
set strap_m8 {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0}
set strap_m9 {-width 2.0 -spacing 1.125 -pitch 6.25}

# Libraries
# The fast corner's Liberty is read for hold only. With one corner named in CORNERS
# (the abstract's timing views) the session holds that corner alone.
#
# The kit's clock gates carry their falling CLK to GCLK arc under a condition. Where ENA
# or SE is held at 1, as scan_en is in shift, OpenSTA then disables the unconditional
# rising arc, and the gated registers go unclocked, 3,960 of the stage's 4,823 in shift.
# Sign-off reads the flop libraries without the condition, and so does the flow, from
# copies in the build folder.
proc clock_gate_liberty {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $lib
  }
  set copy $::build_dir/liberty/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_libraries {} {
  set corners $::env(CORNERS)
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach lib [cell_liberty_files $corner] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [clock_gate_liberty $lib]
      }
      read_liberty {*}$scene $lib
    }
    foreach master $::memory_masters {
      read_liberty {*}$scene [memory_liberty $master]
    }
    foreach block $::blocks {
      read_liberty {*}$scene [block_view $block .[string tolower $corner].lib]
    }
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::memory_masters {
    read_lef [memory_lef $master]
  }
  foreach block $::blocks {
    read_lef [block_view $block .lef]
  }
}

# Constraints
# Every warning or error while the SDC is read fails the step, so that a constraint
# whose object matches nothing never passes silently.
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file readable $sdc]} {
    error "SDC $sdc not readable"
  }
  set status [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]
  set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $sdc_log]
  if {$status || [llength $problems]} {
    puts $sdc_log
    error "SDC $sdc: [llength $problems] problems while reading. $message"
  }
  source $::rc_script
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# check_setup covers unconstrained endpoints, missing port delays, unclocked
# registers, loops and generated clocks. Any finding fails the step.
proc check_constraints {stage} {
  tee -quiet -variable setup_log {check_setup -verbose}
  set file [open $::report_dir/${stage}_check_setup.rpt w]
  puts $file $setup_log
  close $file
  if {[string trim $setup_log] ne ""} {
    puts [string range $setup_log 0 4000]
    error "check_setup: constraints incomplete (see $::report_dir/${stage}_check_setup.rpt)"
  }
}

# Supply
# Every supply pin of every instance must land on VDD or VSS.
proc connect_supply {} {
  clear_global_connect
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 9]"
  }
}

# Scan clocks
# Flops of other clocks (the TAP's tck) stay plain flops, off the chains.
set scan_clocks {clk_core clk_fabric}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Clock root port, and whether it arrives inverted
proc clock_root {iterm} {
  set inverted 0
  set net [net_of $iterm]
  while {$net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set net [net_of [$inst findITerm CLK]]}
      BUF* - HB* {set net [net_of [$inst findITerm A]]}
      INV* {
        set inverted [expr {!$inverted}]
        set net [net_of [$inst findITerm A]]
      }
      default {break}
    }
  }
  return ""
}

# Macros
# Each lies inside the core, on the manufacturing grid, placed or fixed, and clear of
# every other macro by its halo. place_macro puts the pins on tracks, so a macro's
# origin need not lie on the row grid.
proc check_macros {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "PLACED"} {
      lappend faults "$name not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [string compare [$other getName] $name] < 0} {
        continue
      }
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] + $halo_dbu && [$o xMin] < [$box xMax] + $halo_dbu &&
          [$box yMin] < [$o yMax] + $halo_dbu && [$o yMin] < [$box yMax] + $halo_dbu} {
        lappend faults "$name within the halo of [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  return [llength $macros]
}

# Sizes from the package
# Each "localparam int NAME = EXPRESSION;" is evaluated in order.
proc read_package {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values [dict create]
  foreach {line name value} [regexp -all -inline -line {^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $text] {
    set expression [regsub -all {\m[A-Z][A-Z0-9_]*\M} $value {[dict get $values &]}]
    dict set values $name [expr [subst $expression]]
  }
  return $values
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pin slots
# Pins go on the tracks of layers of one direction, spread evenly between low and high,
# and off the bands where supply straps of that layer run, so that no pin's wire starts
# under a strap. Layers are given with their step in tracks, such as {M4 1 M6 2}.
proc track_positions {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set positions {}
  foreach position $tracks {
    set position [microns $position]
    if {$position >= $low && $position <= $high} {
      lappend positions $position
    }
  }
  return $positions
}

# pdngen's -offset gives the centre line of a pair's first strap, not its edge.
proc strap_bands {strap low high} {
  set width [dict get $strap -width]
  set spacing [dict get $strap -spacing]
  set pitch [dict get $strap -pitch]
  set bands {}
  for {set start [expr {$low + [dict get $strap -offset] - $width / 2}]} {$start < $high} {set start [expr {$start + $pitch}]} {
    lappend bands [list [expr {$start - $spacing}] [expr {$start + 2 * $width + 2 * $spacing}]]
  }
  return $bands
}

proc free_slots {layers low high bands} {
  set candidates {}
  foreach {layer step} $layers {
    set spacing [expr {$step * [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
    set layer_bands [expr {[dict exists $bands $layer] ? [dict get $bands $layer] : {}}]
    set last -1e9
    foreach position [track_positions $layer $low $high] {
      set blocked [expr {$position < $last + $spacing - 1e-6}]
      foreach band $layer_bands {
        if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend candidates [list $layer $position]
        set last $position
      }
    }
  }
  return [lsort -real -index 1 $candidates]
}

proc pin_slots {count layers low high bands} {
  set candidates [free_slots $layers $low $high $bands]
  if {[llength $candidates] < $count} {
    error "room for [llength $candidates] of $count pins between $low and $high um"
  }
  set slots {}
  set stride [expr {double([llength $candidates]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend slots [lindex $candidates [expr {int(($k + 0.5) * $stride)}]]
  }
  return $slots
}

# Checkpoints
# The stage routes up to M6, the top up to M7. Global routing keeps a quarter of
# each layer's tracks back, as the platform does.
proc open_checkpoint {name} {
  read_db $::build_dir/$name.odb
  read_libraries
  read_constraints
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
}

# Reports
# Setup is judged at SS and hold at FF. As in sign-off, cell count and cell area leave
# out taps and fill, and utilisation counts the taps but not the fill.
proc report_step {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

  set two_corners [expr {[llength $::env(CORNERS)] > 1}]
  set setup_scene [expr {$two_corners ? {-scene ss} : {}}]
  set hold_scene [expr {$two_corners ? {-scene ff} : {}}]
  set file $::report_dir/$stage.rpt
  set channel [open $file w]
  puts $channel [format "%-22s %d" cells $cells]
  puts $channel [format "%-22s %.1f%%" slvt_share $slvt_share]
  puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
  puts $channel [format "%-22s %.1f%%" utilisation $utilisation]
  close $channel
  if {[llength [all_clocks]]} {
    set channel [open $file a]
    puts $channel [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max {*}$setup_scene]]
    puts $channel [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max {*}$setup_scene]]
    puts $channel [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min {*}$hold_scene]]
    if {$two_corners} {
      puts $channel [format "%-22s %.1f" hold_wns_ss_ps [sta::worst_slack -min -scene ss]]
    }
    close $channel
    set setup_scenes [expr {$two_corners ? {-scenes ss} : {}}]
    set hold_scenes [expr {$two_corners ? {-scenes ff} : {}}]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack {*}$setup_scenes -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack {*}$hold_scenes -digits 1 > $::report_dir/${stage}_hold.rpt
  }
  puts "== $stage"
  puts [exec cat $file]
}
