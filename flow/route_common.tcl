# Settings and procedures shared by the clock tree, routing and finishing steps

source [file dirname [info script]]/common.tcl

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6,
# which have 12 to 20, so its wires are estimated as M5's.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Constraints against the built tree
# The port delays count from the mean arrival at the registers, which the SDC finds only
# with clock_tree_built set. OpenSTA crashes on set_load at a supply port once the
# timing graph exists, so on a second reading set_load skips the supply ports.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  rename ::set_load ::sdc_set_load
  proc ::set_load {args} {
    set objects [lindex $args end]
    set signal_ports [get_ports -quiet * -filter "direction == input || direction == output"]
    if {[llength $objects] && [llength [get_ports -quiet $objects]] == [llength $objects]} {
      set objects [lmap port $objects {expr {$port in $signal_ports ? $port : [continue]}}]
    }
    ::sdc_set_load {*}[lrange $args 0 end-1] $objects
  }
  set status [catch {read_constraints} message]
  rename ::set_load {}
  rename ::sdc_set_load ::set_load
  if {$status} {
    error $message
  }
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
}

# Partition clock pins
# A partition's clock pin is due at the top's mean register arrival less the partition's
# own latency, which its views give at each corner and pin slew. The error is the pin's
# arrival plus that latency against the mean, at each corner, on the parasitics loaded.
#
# A pin's copy buffer comes in five sizes and three Vts. A cell's delay grows from FF to
# SS by a ratio of its own, and with LVT alone stage 2 of the second trial could come no
# nearer than 11.7 ps at one corner or the other.
set partition_copy_masters {}
foreach size {BUFx12 BUFx8 BUFx4f BUFx3 BUFx2} {
  foreach vt {SL L R} {
    lappend partition_copy_masters ${size}_ASAP7_75t_$vt
  }
}

proc block_latency {block corner slew} {
  set channel [open [block_view $block .$corner.latency]]
  set points {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock point latency
    if {$clock eq "clk_core"} {
      lappend points $point $latency
    }
  }
  close $channel
  if {[llength $points] < 4} {
    error "[block_view $block .$corner.latency] gives no clk_core latency at two slews"
  }
  foreach {low low_latency} [lrange $points 0 end-2] {high high_latency} [lrange $points 2 end] {
    if {$slew <= $high || $high == [lindex $points end-1]} {
      return [expr {$low_latency + ($slew - $low) * ($high_latency - $low_latency) / ($high - $low)}]
    }
  }
}

proc pin_slews {pin corners} {
  set vertex [lindex [$pin vertices] 0]
  set slews [dict create]
  foreach corner $corners {
    dict set slews $corner [$vertex slew_scenes_string rise [list $corner] max 0 4]
  }
  return $slews
}

proc partition_pin_errors {block pin corners} {
  lassign [::clock_arrival::measure clk_core] name registers means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core]
  set slews [pin_slews $pin $corners]
  set errors {}
  foreach corner $corners {
    set arrival [expr {[dict get $arrivals $corner] * 1e12}]
    set latency [block_latency $block $corner [dict get $slews $corner]]
    lappend errors [expr {$arrival + $latency - [dict get $means $corner] * 1e12}]
  }
  return $errors
}

proc open_routed_checkpoint {name} {
  set ::clock_tree_built 1
  open_checkpoint $name
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
}

# Hold repair in every mode
# The functional constraints hold scan_en, test_mode and mbist_enable constant. Hold
# repair runs with every case analysis lifted, so that shift, capture and MBIST paths
# get their hold buffers too; setup stays judged in the functional mode.
proc held_constraints {} {
  set file $::report_dir/case_analysis.sdc
  write_sdc -no_timestamp $file
  set channel [open $file]
  set held [regexp -all -inline -line {^set_case_analysis .*$} [read $channel]]
  close $channel
  file delete $file
  return $held
}

proc repair_hold_in_every_mode {margin} {
  set held [held_constraints]
  foreach command $held {
    regexp {^set_case_analysis \S+ (.*)$} $command -> objects
    eval unset_case_analysis $objects
  }
  puts "Case analysis lifted for hold repair: [llength $held] settings"

  # Delay cells
  # The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67 among them.
  # Where a level names them in HOLD_DELAY_CELLS, hold repair may use them, so that a
  # shift path across a skewed tree takes one delay cell, not four buffers. With only
  # HB1xp67 and HB2xp67, the top took 9,754 of them, which crowded the west pin strip
  # into 3,194 overflow on M6. All four give 7,370 and a clean global route, though
  # HB4xp67 (126 ps at SS) cost some input paths their setup slack. On the stage's trial
  # placement the tree step's repair put in 587 HB4xp67 where it had taken about 1,050
  # BUFx2, 16 um2 less.
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$pattern]
  }
  # Buffer budget
  # The top's shift paths and port registers needed some 7,000 hold fixes after its
  # tree, past OpenROAD's default cap of 20% of the instances (RSZ-0060), so a level
  # may set its own cap.
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

  # Scan inputs
  # The functional constraints drop the scan inputs' hold check, which shift and capture
  # make from the mean arrival. Where a level asks for it, hold repair takes the scan
  # inputs once more in those terms, and the constraints are then read again.
  if {$::env(SCAN_INPUT_HOLD)} {
    set scan_inputs [get_ports scan_in*]
    unset_path_exceptions -hold -from $scan_inputs
    set_input_delay {*}[at_mean_arrival clk_core] 0 $scan_inputs
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    read_constraints_after_tree
  }
  foreach command $held {
    eval $command
  }
}

# Electrical repair in every mode
# Nets that the functional constraints hold constant, such as test mode's, are left out
# of repair_design although they switch in other modes, so every case analysis is lifted
# for it.
#
# The delay cells that a level puts at its input ports are held as they are. Sized up to
# drive their long nets, they lost the delay that they stand there for, and sign-off
# then found the input registers 10 ps short of hold at FF. Held, their nets are buffered
# instead.
proc repair_design_in_every_mode {args} {
  set held [held_constraints]
  foreach command $held {
    regexp {^set_case_analysis \S+ (.*)$} $command -> objects
    eval unset_case_analysis $objects
  }
  set port_cells {}
  if {$::env(PORT_INPUT_BUFFER) ne ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_INPUT_BUFFER)} {
          lappend port_cells [get_cells [[$iterm getInst] getName]]
        }
      }
    }
    puts "Port delay cells held: [llength $port_cells]"
    set_dont_touch $port_cells
  }
  repair_design {*}$args
  if {[llength $port_cells]} {
    unset_dont_touch $port_cells
  }
  foreach command $held {
    eval $command
  }
}

# Setup repair in the tap mode
# In the tap mode the test controls that the functional constraints hold are free, at
# functional clock rates, so paths from them, such as test mode to recirc_ready, are
# timed there and nowhere else. A level with a TAP repairs setup once more with the
# case analysis on its registers lifted, the ports' kept.
proc repair_setup_in_tap_mode {margin} {
  set held [held_constraints]
  set lifted {}
  foreach command $held {
    regexp {^set_case_analysis \S+ (.*)$} $command -> objects
    if {![string match {*get_ports*} $objects]} {
      eval unset_case_analysis $objects
      lappend lifted $command
    }
  }
  puts "Case analysis lifted for the tap mode: [llength $lifted] settings"
  repair_timing -setup -setup_margin $margin
  foreach command $lifted {
    eval $command
  }
}

# Reports of a step after the tree
# The placed figures, then clock skew and latency at each corner and the electrical checks.
proc report_routed_step {stage} {
  report_step $stage
  set scenes [expr {[llength $::env(CORNERS)] > 1 ? [string tolower $::env(CORNERS)] : {{}}}]
  set file $::report_dir/${stage}_clock.rpt
  set channel [open $file w]
  close $channel
  foreach scene $scenes {
    set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach check {setup hold} {
      tee -quiet -append -file $file [list report_clock_skew -$check {*}$scene_args -digits 1]
    }
    tee -quiet -append -file $file [list report_clock_latency {*}$scene_args -digits 1]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
}

# Detailed route after an ECO
# The router can stop on a pin that it finds without an access point (DRT-1231), on a
# net that the ECO did not touch. Nets whose wires are cut on their own pins lose their
# wires before each route, which removes the cause (nets_cut_on_own_pins). Should the
# router stop all the same, the nets of every cell within 2 um of that pin lose their
# detailed wires, the global routes kept, and the route runs again, three times at most.
# Nets of more than 50 pins keep their wires: cleared, the scan enable's net once left
# the stage at 755 and then 886 markers. Where that clears nothing, every signal net
# loses its wires and the route runs again over the whole level.
#
# A clean ECO route takes three to six of the router's iterations. At the stage, the
# last round's 18 rerouted nets stuck at 240 markers from the 10th, and from the 30th one
# worker took over a quarter of an hour each time while the others waited. A route
# therefore stops after 20, and its markers go to a session of its own.
set eco_route_iterations 20

proc clear_nets_beside {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for pin $pin_name"
  }
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] > 50} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Wires cut on their own pins
# The router cuts a wire where it crosses the edge of one of its work boxes, and where
# the cut lies on a pin of the same net it leaves it unmerged (endAddNets_merge). The M2
# bars of the SDFHx1 D, SI and SE pins are wide enough to take such a cut. Read back in
# a later session, the stub on the far side of the cut names the pin in the box beyond
# it, which holds none of the pin's access points, and the router stops with DRT-1231
# as soon as that box is worked. A cut lies on a gcell line, since the boxes are whole
# gcells.
proc nets_cut_on_own_pins {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set line_y($y) 1
  }
  set decoder [odb::dbWireDecoder]
  set cut_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
          lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      continue
    }

    # Path ends, each with the direction of its segment
    set ends [dict create]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          set direction [expr {[lindex $point 1] == [lindex $last 1] ? "x" : "y"}]
          dict lappend ends [list $layer {*}$last] $direction
          dict lappend ends [list $layer {*}$point] $direction
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
    }

    # Two segments of one direction meeting on a gcell line and on a pin
    set cut 0
    dict for {end directions} $ends {
      if {[llength $directions] != 2 || [lindex $directions 0] ne [lindex $directions 1]} {
        continue
      }
      lassign $end layer x y
      if {[lindex $directions 0] eq "x" ? ![info exists line_x($x)] : ![info exists line_y($y)]} {
        continue
      }
      foreach shape $shapes {
        lassign $shape shape_layer x_low y_low x_high y_high
        if {$shape_layer eq $layer && $x_low <= $x && $x <= $x_high && $y_low <= $y && $y <= $y_high} {
          set cut 1
        }
      }
    }
    if {$cut} {
      lappend cut_nets $net
    }
  }
  return $cut_nets
}

proc route_changed_nets {drc_report} {
  set block [ord::get_db_block]
  set cut_nets [nets_cut_on_own_pins $block]
  foreach net $cut_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Nets cut on their own pins, cleared: [llength $cut_nets]"
  set attempt 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::eco_route_iterations} error]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> name]} {
      error $error
    }
    incr attempt
    set cleared 0
    if {$attempt <= 3} {
      set cleared [clear_nets_beside $name]
    }
    if {$cleared > 0} {
      puts "Route again, nets beside $name: $cleared cleared, since the pin has no access point"
      continue
    }
    puts "Route again, every signal net: $name has no access point"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::eco_route_iterations
    break
  }
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  return $text
}
