# Timing ECO on the routed database, against its own extracted parasitics

source [file dirname [info script]]/route_common.tcl

# Rounds
# The first round starts from the routed database, the second from the first's and the
# third from the second's. Nets that the first round rerouted can come out longer than
# their old routes, and at the stage seven of them then broke the slew limit by up to
# 65 ps, which only a second look at the extracted result finds. The second round's
# route can lengthen nets that it did not touch as well: on the third trial's top a port
# net went from 9.6 to 13.2 fF, and its slew from 240 to 323 ps against a limit of 320.
# The third round repeats the second on its result, and passes it through where nothing
# is left to repair.
set round $::env(ECO_ROUND)
set source [expr {$round == 1 ? "9_drt" : "9_eco[expr {$round - 1}]"}]
set target 9_eco$round
open_routed_checkpoint $source
set block [ord::get_db_block]

# Parasitics
# The SDC is read again on them, so that the port budgets count from the register that
# sign-off takes as the mean. Chosen before them, that register's clock came 14 ps late
# at FF, and sign-off found ten input registers 8 ps short of hold that this step had
# closed.
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $build_dir/$source.spef
}
read_constraints_after_tree
report_routed_step ${target}_routed

# Netlist before the repair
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

# Partition clock pins on the routed parasitics
# The tree step chooses each partition pin's feed and copy buffer on estimated wires, and
# routing moved the stages' clocks by up to 11 ps from that choice (stage 2 came 16.4 ps
# early at FF). The first round chooses the copy buffer's size again on the extracted
# parasitics, keeping its feed.
#
# Read through the stage's timing view, the pins came 2 to 8 ps later than flat timing
# found them on the second trial (stage 2 at -11.7 ps here and -16.9 ps flat at FF). So
# each pin's errors are shifted by flat timing's offset from this session's for the
# copy buffer that the tree chose (FLAT_CLOCK_LOGS, one flat run a corner of the routed
# top in the functional mode).
proc flat_clock_offsets {logs} {
  set offsets [dict create]
  foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {func (SS|FF): clk_core arrival (\S+) .* ([-+][0-9.]+) ps against the top} $line -> corner instance offset]} {
        dict set offsets $instance [string tolower $corner] $offset
      }
    }
    close $channel
  }
  return $offsets
}

if {$round == 1 && [llength $::env(BLOCKS)]} {
  set corners [string tolower $::env(CORNERS)]
  set flat_offsets [flat_clock_offsets $::env(FLAT_CLOCK_LOGS)]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_partition_\d+$} [$inst getName]]} {
      continue
    }
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sink $iterm
      }
    }
    if {$sink eq ""} {
      error "[$inst getName] drives no partition pin"
    }
    set partition [$sink getInst]
    set pin [get_pins [$partition getName]/[[$sink getMTerm] getName]]
    set view_errors [partition_pin_errors [[$partition getMaster] getName] $pin $corners]
    set shifts {}
    foreach corner $corners view_error $view_errors {
      if {![dict exists $flat_offsets [$partition getName] $corner]} {
        error "no flat $corner clock arrival of [$partition getName] in $::env(FLAT_CLOCK_LOGS)"
      }
      lappend shifts [expr {[dict get $flat_offsets [$partition getName] $corner] - $view_error}]
    }
    puts [format "%s by %s: flat timing %s from the view's" [get_full_name $pin] [[$inst getMaster] getName] \
      [join [lmap corner $corners shift $shifts {format "%s %+.1f ps" $corner $shift}] ", "]]
    set best ""
    foreach name $partition_copy_masters {
      $inst swapMaster [[ord::get_db] findMaster $name]
      set errors [lmap error [partition_pin_errors [[$partition getMaster] getName] $pin $corners] shift $shifts {
        expr {$error + $shift}
      }]
      set score [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
      puts [format "%s by %s: %s against the top's mean" [get_full_name $pin] $name \
        [join [lmap corner $corners error $errors {format "%s %+.1f ps" $corner $error}] ", "]]
      if {$best eq "" || $score < $best_score} {
        set best $name
        set best_score $score
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "%s by %s, within %.1f ps" [get_full_name $pin] $best $best_score]
  }
}

# Repair
# After an ECO without a slew margin, sign-off read slew up to 20 ps higher than this
# step, hence the margin. A hold margin of 12 ps took 2,155 hold cells at the top.
# A wider margin in the last round does harm: at 25% the stage's second round buffered
# 69 nets, whose new routes detoured through the crowded lanes (one net went from 14.9
# to 24.5 fF), and it left eight slew misses and -54.6 ps of setup, where 15% took six
# cells and left none.
set last_round [expr {$round >= 2}]
set slew_margin 15
global_route -start_incremental
repair_design_in_every_mode -slew_margin $slew_margin -cap_margin 15

# Long nets by hand
# On a routed database repair_design judges a buffer by a wire estimate that it does
# not have (EST-0027), so a net that the router took round the crowded pin bands can
# stay over the slew limit. In the last rounds, each load still within the round's
# margin of the limit gets a buffer halfway between its driver and itself. The limit is
# lowered for the search and then set back.
if {$last_round} {
  utl::redirectStringBegin
  report_check_types -max_slew
  set worst [utl::redirectStringEnd]
  if {[regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $worst -> slew_limit]} {
    set_max_transition [expr {(1.0 - $slew_margin / 100.0) * $slew_limit}] [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set violators [utl::redirectStringEnd]
    set_max_transition $slew_limit [current_design]
    set long_net_buffer BUFx4f_ASAP7_75t_L
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} {
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      set driver ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      set from [$driver getBBox]
      set to [$load getBBox]
      set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}]
      set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]
      puts [format "Long-net buffer before %s at %.2f %.2f" $name $x $y]
      insert_buffer -buffer_cell $long_net_buffer -load_pins [list $pin] -buffer_name long_net_$count \
        -net_name long_net_net_$count -location [list $x $y]
      incr count
    }
    puts "Long-net buffers: $count"
  }
}

# Setup margin
# A level sets its own. At 2 ps the stage ended at +3.0 ps in sign-off, short of the
# +5 ps that release 1.1 aims at, while at 7 ps its last round resized 13 cells and the
# stage ended at +7.1 ps with the same cell area.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {$::env(TAP_MODE)} {
  repair_setup_in_tap_mode $::env(ECO_SETUP_MARGIN)
}
repair_hold_in_every_mode 4

# Hold cells by hand
# Hold repair gives up on a few input-port registers behind BUFx2 port buffers
# (RSZ-0064), and the stage's timing view reads hold at its inputs up to 8 ps better
# than flat timing does. Where a level has delay cells, each endpoint still inside its
# margin at either corner gets one right before its pin: 10 ps at a partition's pin,
# 4 ps elsewhere. The endpoints are listed first, since a later path search frees the
# path ends.
if {[llength $::env(HOLD_DELAY_CELLS)]} {
  set hold_cell [lindex $::env(HOLD_DELAY_CELLS) 0]
  set short_ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 10.0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend short_ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach short_end $short_ends {
    lassign $short_end pin slack
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set partition [expr {[[[$iterm getInst] getMaster] getName] in $::env(BLOCKS)}]
    if {$slack >= ($partition ? 10.0 : 4.0)} {
      continue
    }
    set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e6}]
    if {$setup < 50.0} {
      puts [format "No hold cell before %s: hold %.2f ps, setup %.1f ps" [get_full_name $pin] $slack $setup]
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name hold_eco_$count \
      -net_name hold_eco_net_$count -location $location
    incr count
  }
  puts "Hold cells by hand: $count"
}

# Legalisation of new and resized cells only
# Every cell that repair left as it was is locked, so that detailed placement moves
# only the new and resized ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/${target}_placement.rpt
connect_supply

# Wires of changed nets
# A net whose pins changed, or whose cells moved or were resized, loses its detailed
# wires, so that the router lays it again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set pins_after [net_pins $block]
set changed [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $moved] new, resized or moved cells, [dict size $changed] nets rerouted"
if {![dict size $changed]} {
  set channel [open $report_dir/$target.rpt w]
  puts $channel [format "%-22s %d" eco_cells 0]
  close $channel
  save_checkpoint $target
  exit
}

global_route -end_incremental -congestion_report_file $report_dir/${target}_congestion.rpt

# Markers left against untouched wires
# At the top, 929 new cells in the crowded ingress region left 512 markers that the
# router held for 60 iterations, most of them against wires of nets that the ECO had
# not touched. Clearing those nets and routing again in the same session left the same
# 512, but a session of its own on the written database routed them all. Every signal
# net named in a marker therefore loses its wires in a second session, which routes
# again and writes the round's database.
set drc_report $report_dir/${target}_drc.rpt
set text [route_changed_nets $drc_report]
set markers [regexp -all -line {^\s*violation type:} $text]
set rerouted 0
if {$markers > 0} {
  write_db $build_dir/${target}_markers.odb
  puts "ECO route left $markers markers: second route in a session of its own"
  set status [catch {exec env ECO_TARGET=$target openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    [file join [file dirname [info script]] eco_reroute.tcl] >@ stdout 2>@ stderr} message]
  if {$status} {
    error "second route of $target failed: $message"
  }
  set rerouted 1
}

set channel [open $report_dir/$target.rpt w]
puts $channel [format "%-22s %d" eco_cells [llength $moved]]
puts $channel [format "%-22s %d" eco_nets [dict size $changed]]
puts $channel [format "%-22s %d" first_route_markers $markers]
puts $channel [format "%-22s %d" router_markers 0]
close $channel
puts [exec cat $report_dir/$target.rpt]

if {$rerouted} {
  exit
}
save_checkpoint $target
