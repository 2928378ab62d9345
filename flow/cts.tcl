# Clock tree, then timing repair against it

source [file dirname [info script]]/route_common.tcl

open_checkpoint 6_dpl
set block [ord::get_db_block]
set_clock_wire_rc
estimate_parasitics -placement

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net here and go on the nearest leaf
# of their own clock's register tree once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]]} {
      lappend memory_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins off the tree: [llength $memory_clock_pins]"

# Top-level branches
# The stages take the clock early by their own insertion delay, and the tree builder
# delays every other branch of the root to match. Left to itself it gives each clock
# gate and the register tree a delay chain of its own, so that paths between them share
# no clock path and the 5% derates on some 550 ps cost them 55 ps. At the top, every
# other sink west of the stage row's middle goes on one buffer and every one east of it
# on another, each at its sinks' centre, and the delay chain is shared below the root.
# This also keeps out_valid, the one ungated register in the output region, off the
# register tree, which it had stretched across the die.
proc split_top_branches {block clock_net_name} {
  # Only a level with partitions splits. The memories are blocks too, so the partitions
  # are found by name, and the middle is taken over every macro, which at the top puts
  # it over stage 1.
  set stages [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::blocks ? $inst : [continue]}}]
  if {![llength $stages]} {
    return 0
  }
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set low 1e18
  set high -1e18
  foreach macro $macros {
    set low [expr {min($low, [[$macro getBBox] xMin])}]
    set high [expr {max($high, [[$macro getBBox] xMax])}]
  }
  set middle [expr {($low + $high) / 2}]

  set net [$block findNet $clock_net_name]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [center [[$iterm getInst] getBBox]] x y
    dict lappend groups [expr {$x < $middle ? "west" : "east"}] $iterm
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  dict for {side iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [center [[$iterm getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_${side}_$clock_net_name]
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_${side}_$clock_net_name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    puts "clkbuf_${side}_$clock_net_name: [llength $iterms] sinks"
  }
  return [dict size $groups]
}

set changed [split_top_branches $block clk_core]

# Clock gates
# At the top a clock gate drives 1,120 registers, and an ICGx1 took 87 ps to its first
# buffer, so its own tree was deep and the balanced gate sat some 260 ps before its
# registers. Its enable, which comes from a port, then missed the gate's setup. A level
# may name a stronger gate, which puts the gate later in the tree.
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr changed
    }
  }
}
if {$changed} {
  detailed_placement
}

# Tree
# BUFx12 throughout keeps the clock pins' slew well inside the 60 ps limit at TT. The
# root nets' double spacing is left off: where global routing overflowed, it took the
# rule off one net at a time and ran all its iterations again. The tree builder's
# dummy loads have no physical master here (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Tree walking
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc root_nets {net} {
  set nets [list [$net getName]]
  while 1 {
    set driver [driver_of_net $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    lappend nets [$net getName]
  }
}

# Leaves behind long-wire buffers
# The H-tree shares its sinks equally between the halves of each split, so where the
# sinks crowd one side, whole leaf clusters hang from a branch on the far side through
# the buffers that repair_clock_nets puts on the long wire; at the top they came 140 ps
# late. Each such leaf of a register tree moves to the nearest last-level branch of its
# own tree, and wire buffers left without a load go.
proc rehook_far_leaves {block} {
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_\d+_\d+__f_(.+)$} [$inst getName] -> tree]} {
      dict lappend branches $tree $inst
    }
  }
  set moved 0
  foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree] || ![dict exists $branches $tree]} {
      continue
    }
    set input [$leaf findITerm A]
    set feed [driver_of_net [$input getNet]]
    if {$feed eq "" || ![string match wire* [$feed getName]]} {
      continue
    }
    set drives_block 0
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set drives_block 1
      }
    }
    if {$drives_block} {
      continue
    }
    lassign [center [$leaf getBBox]] x y
    set best_distance 1e18
    foreach branch [dict get $branches $tree] {
      lassign [center [$branch getBBox]] branch_x branch_y
      set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest $branch
      }
    }
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
    incr moved
  }

  # Wire buffers without a load
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match wire* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "Leaves moved off long-wire buffers: $moved, wire buffers removed: $removed"
}

rehook_far_leaves $block

# Partition clock pins
# The tree builder fed two stages' clock pins from one delay buffer placed between them,
# 38 um from each, and at FF the pins saw 85 ps of slew. The stage's timing view is
# written for a sharp clock edge, so flat timing found a stage register 18 ps later than
# the view did, and a hold path into the stage failed by 8.3 ps. Each partition's clock
# pin therefore gets a copy of its driver, fed from the driver's input and placed beside
# the pin, so that the pin keeps its depth in the tree and takes a sharp edge.
proc drive_partition_clock_pins {block} {
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      set driver [driver_of_net $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }

      # Beside the pin, outside the partition's nearest edge
      set master [$driver getMaster]
      lassign [center [$iterm getBBox]] x y
      set box [$inst getBBox]
      set gaps [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      switch $side {
        west {set location [list [expr {[$box xMin] - $halo - [$master getWidth]}] $y]}
        east {set location [list [expr {[$box xMax] + $halo}] $y]}
        south {set location [list [expr {$x - [$master getWidth] / 2}] [expr {[$box yMin] - $halo - [$master getHeight]}]]}
        north {set location [list [expr {$x - [$master getWidth] / 2}] [expr {[$box yMax] + $halo}]]}
      }

      set buffer [odb::dbInst_create $block $master clkbuf_partition_$count]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block clknet_partition_$count]
      $pin_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $pin_net
      $iterm disconnect
      $iterm connect $pin_net
      puts [format "%s/%s on clkbuf_partition_%d, a copy of %s" [$inst getName] \
        [[$iterm getMTerm] getName] $count [$driver getName]]

      # The driver goes once it has no load left
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr count
    }
  }
  return $count
}

drive_partition_clock_pins $block

# Memory clock pins onto the register tree
# Each memory clock pin (25 fF, some fifteen flops' worth) gets a leaf buffer of its own,
# fed by the net that feeds the nearest leaf of the memory's own clock, so that the pin
# sits at the registers' depth. A leaf belongs to that clock if its net traces back
# through tree buffers to the net the memory was on.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves [list $net [root_nets $net] [center [[driver_of_net $net] getBBox]]]
  }
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set halo_dbu [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set count 0
foreach entry $memory_clock_pins {
  lassign $entry iterm original
  lassign [center [$iterm getBBox]] x y
  set feed [$block findNet $original]
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net roots point
    if {$original ni $roots} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set feed [[[driver_of_net $net] findITerm A] getNet]
      set best_distance $distance
    }
  }

  set memory [[$iterm getInst] getBBox]
  set buffer_x [expr {$x > ([$memory xMin] + [$memory xMax]) / 2 ? [$memory xMax] + $halo_dbu : [$memory xMin] - $halo_dbu - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_memory_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "%s/%s on clkbuf_memory_%d, fed from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $count [$feed getName]]
  incr count
}
connect_supply

# Constraints against the tree
read_constraints_after_tree
estimate_parasitics -placement

# Partition clock targets
# Each partition's registers are to see the clock when the top's own do, so its clock
# pin is due at the top's mean register arrival less the partition's own latency, which
# its views give at each corner and pin slew. The tree builder reads that latency from
# the timing view's clock tree paths, which do not hold it, and put the stages 40 to 66
# ps late at SS. Each pin's copy buffer is therefore fed from the tree net, along its
# path from the root, that brings the pin nearest its due time at both corners.
proc balance_partition_clock_pins {block} {
  set corners [string tolower $::env(CORNERS)]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_partition_\d+$} [$inst getName]]} {
      continue
    }
    set sink [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sink $iterm
      }
    }
    set partition [$sink getInst]
    set pin [get_pins [$partition getName]/[[$sink getMTerm] getName]]
    set input [$inst findITerm A]

    # Feeds along the path from the root
    set feeds {}
    set net [$input getNet]
    while {$net ne "NULL"} {
      lappend feeds $net
      set driver [driver_of_net $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }

    # The latest feed that brings the pin early may come nearer still with a weaker copy
    set master [$inst getMaster]
    set trials [lmap feed $feeds {list $feed $master}]
    set best ""
    set early ""
    set widened 0
    while {[llength $trials]} {
      set trials [lassign $trials trial]
      lassign $trial feed copy_master
      $input disconnect
      $input connect $feed
      $inst swapMaster $copy_master
      estimate_parasitics -placement
      set errors [partition_pin_errors [[$partition getMaster] getName] $pin $corners]
      set score [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
      puts [format "%s on %s by %s: %s against the top's mean" [get_full_name $pin] [$feed getName] \
        [$copy_master getName] [join [lmap corner $corners error $errors {format "%s %+.1f ps" $corner $error}] ", "]]
      if {$best eq "" || $score < $best_score} {
        set best $trial
        set best_score $score
      }
      if {$early eq "" && [tcl::mathfunc::max {*}$errors] < 0} {
        set early $feed
      }
      if {!$widened && [tcl::mathfunc::max {*}$errors] < -30} {
        set trials {}
      }
      if {!$widened && ![llength $trials] && $early ne ""} {
        set widened 1
        foreach name $::partition_copy_masters {
          lappend trials [list $early [[ord::get_db] findMaster $name]]
        }
      }
    }
    lassign $best feed copy_master
    $input disconnect
    $input connect $feed
    $inst swapMaster $copy_master
    puts [format "%s fed from %s by %s, within %.1f ps" [get_full_name $pin] [$feed getName] \
      [$copy_master getName] $best_score]
  }

  # Tree buffers left without a load
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        puts "[$inst getName] removed, without a load"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set found 1
      }
    }
  }
}

if {[llength $blocks]} {
  balance_partition_clock_pins $block
  estimate_parasitics -placement
}
report_routed_step 7_cts_tree
save_checkpoint 7_cts_tree

# Electrical repair
# A level that skips repair after global routing repairs slew and capacitance here, with
# the margins that that repair would use. At the top, delay-cell port buffers drove the
# long nets of the bus inputs to 485 ps against 320, and the test controls' fanout
# buffers reached 370 ps.
if {!$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_design_in_every_mode -slew_margin 20 -cap_margin 20
}

# Timing repair
# Setup at both corners in the functional mode, then hold in every mode. A hold margin
# of 10 ps took 2,772 buffers, many of them in the pin bands of the west and east
# edges, where the pins already fill M4, and global routing then overflowed there.
repair_timing -setup -setup_margin 5
if {$::env(TAP_MODE)} {
  repair_setup_in_tap_mode 5
}
repair_hold_in_every_mode 5

detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts_placement.rpt
connect_supply

estimate_parasitics -placement
check_constraints 7_cts
report_routed_step 7_cts
save_checkpoint 7_cts
