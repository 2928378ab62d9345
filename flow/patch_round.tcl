# Functional patch: repair of the patch's own cells and nets, then a route of what changed

source [file dirname [info script]]/patch_common.tcl

# Rounds
# Round 0 routes the placed patch as it stands. Rounds 1 and 2 each repair it against
# the extracted parasitics of the round before and route what the repair changed. Round 3
# delays scan_en into the scan enable pins that miss hold in capture.
set round $::env(PATCH_ROUND)
set source [lindex {11_place 12_route 13_repair 14_repair} $round]
set target [lindex {12_route 13_repair 14_repair 15_scan_enable} $round]
open_routed_checkpoint $source
set block [ord::get_db_block]

# Nets that the patch touched before this round
set channel [open $build_dir/$source.nets]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $channel
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Incremental global route
# The router follows the netlist's changes from here on, and learns of a net only
# through this session's own changes: taking a pin off and on again did not show it one.
# So each net that earlier steps changed is made again under its own name, with its pins,
# type and rule, and gets new guides. A port's net keeps its guides and loses only its
# wires, which is right only where the patch took pins off it and added none.
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[patch_cell [$iterm getInst]]} {
        error "port net $name has a pin of the patch's cell [[$iterm getInst] getName]"
      }
    }
    continue
  }
  set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach pin $pins {
    lassign $pin inst terminal
    [$inst findITerm $terminal] connect $net
  }
}

if {$round > 0} {
  foreach corner [string tolower $::env(CORNERS)] {
    read_spef -corner $corner $build_dir/$source.spef
  }
  read_constraints_after_tree
  report_routed_step ${target}_routed
}

# Scan enable pins that miss hold
# The start was built with scan_en held constant, and in capture, where it takes its
# 4 ns budget, a few SE pins on late clock leaves miss hold at FF. Round 3 puts one
# HB3xp67 and a copy of the driver between the driver of each such net and all of its
# loads. Hold repair cannot do this, since it buffers no load of a held start cell, and
# the delay costs nothing against a 10 ns cycle. Every load moves, because a driver
# relieved of only the late pins speeds up the rest: with the eight late pins alone
# behind a delay cell, three pins behind the same driver lost 13 ps and missed hold.
# The copy keeps the net's slew, which an HB cell driving it alone takes past 320 ps at SS.
if {$round == 3} {
  set late_nets [dict create]
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -slack_max 5 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    dict incr late_nets [[$iterm getNet] getName]
  }
  set delay_master [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
  set count 0
  dict for {name late_count} $late_nets {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan enable net $name is not driven by a buffer alone"
    }

    set delay_cell [odb::dbInst_create $block $delay_master ${prefix}scan_enable_delay_$count]
    set repeater [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}scan_enable_repeater_$count]
    set delayed [odb::dbNet_create $block ${prefix}scan_enable_delayed_$count]
    set repeated [odb::dbNet_create $block ${prefix}scan_enable_repeated_$count]
    [$delay_cell findITerm A] connect $net
    [$delay_cell findITerm Y] connect $delayed
    [$repeater findITerm A] connect $delayed
    [$repeater findITerm Y] connect $repeated
    set x 0
    set y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeated
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    foreach inst [list $delay_cell $repeater] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts "Scan enable delay $count on $name: $late_count late SE pins, [llength $loads] loads moved"
    incr count
  }
}

if {$round > 0 && $round < 3} {
  # Start cells and untouched start nets held
  # Repair may size, buffer and add hold cells only on the patch's cells and on the nets
  # that the patch changed, so that no start cell moves and the rest keeps its routes.
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![patch_cell $inst] && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      lappend held_cells [get_cells -quiet [$inst getName]]
    }
  }
  # A clock net, or a start net of over 50 pins such as a scan enable's, stays held
  # even where the patch added a pin to it, so that the tree keeps its cells and a new
  # flop's clock and scan enable come from the leaf and buffer that the start gave them.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match $prefix* [$net getName]]} {
      continue
    }
    set clock 0
    set patch_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
        set clock 1
      }
      if {[patch_cell [$iterm getInst]]} {
        set patch_pin 1
      }
    }
    set free [expr {[dict exists $touched [$net getName]] || $patch_pin}]
    if {!$free || $clock || [llength [$net getITerms]] > 50} {
      lappend held_nets [get_nets -quiet [$net getName]]
    }
  }
  set_dont_touch $held_cells
  set_dont_touch $held_nets
  puts "Held: [llength $held_cells] start cells, [llength $held_nets] start nets"

  # Repair
  # The patch's nets carry the margins of the timing ECO rounds. The hold margin is one
  # picosecond, since every path of the start database met hold and any left inside a
  # margin would only gain cells on held nets that repair cannot touch.
  repair_design_in_every_mode -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  if {$::env(TAP_MODE)} {
    repair_setup_in_tap_mode $::env(ECO_SETUP_MARGIN)
  }
  repair_hold_in_every_mode 1
  unset_dont_touch $held_cells
  unset_dont_touch $held_nets

  # Cells from the repair take the patch's prefix
  set renamed 0
  foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]] && ![patch_cell $inst]} {
      $inst rename $prefix[$inst getName]
      incr renamed
    }
  }
  puts "Repair cells: $renamed"
}

# Legalisation of the patch's cells only
legalise_patch_cells $report_dir/${target}_placement.rpt
connect_supply

# Wires of changed nets
# A net that the patch touched before this round, or whose pins changed in it, or whose
# cells moved or were resized, loses its detailed wires, and so does every net that has
# none.
set changed $touched
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] 1
  }
}
set cleared 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Patch round $round: [dict size $changed] nets to route, $cleared of them cleared"

# A repair that changed nothing leaves the routes as they are
global_route -end_incremental -congestion_report_file $report_dir/${target}_congestion.rpt
set drc_report $report_dir/${target}_drc.rpt
set markers 0
if {[dict size $changed]} {
  set markers [regexp -all -line {^\s*violation type:} [route_changed_nets $drc_report]]
}

# Nets left without wires
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}

set channel [open $report_dir/$target.rpt w]
puts $channel [format "%-22s %d" nets_routed [dict size $changed]]
puts $channel [format "%-22s %d" nets_without_wires [llength $open_nets]]
puts $channel [format "%-22s %d" router_markers $markers]
close $channel
puts [exec cat $report_dir/$target.rpt]
if {$markers > 0 || [llength $open_nets]} {
  write_db $build_dir/${target}_markers.odb
  error "the patch's route left $markers markers (see $drc_report) and [llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}

# Nothing is left for the next round to route
set channel [open $build_dir/$target.nets w]
close $channel
save_checkpoint $target
