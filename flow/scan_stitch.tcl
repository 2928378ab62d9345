# Scan chain stitching by placement, after global placement

source [file dirname [info script]]/common.tcl

read_db $build_dir/5_gpl.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Chained cells
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set first_stage_pattern {*synchronizer.first_stage*}

# Chain count from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set scan_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_*\[*\]}]
if {$chains == 0 || [llength $scan_ports] != 2 * $chains} {
  error "scan ports: $chains scan_in bits, [llength $scan_ports] scan_in and scan_out bits in all"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "no scan_out\[$chain\] for scan_in\[$chain\]"
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set flops_by_clock [dict create]
set left_off {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_cell [string match SDF* $master_name]
  if {!$scan_cell && ![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "clock of [$inst getName] traces to no port"
  }
  lassign $root clock inverted
  if {$clock ni $scan_clocks} {
    if {$scan_cell} {
      error "[$inst getName] ($master_name) on $clock is a scan cell off the chains"
    }
    lappend left_off $inst
    continue
  }
  if {!$scan_cell} {
    error "[$inst getName] ($master_name) on $clock is not a scan cell"
  }
  if {$inverted || [string match SDFL* $master_name]} {
    error "[$inst getName] is clocked on the falling edge of $clock: no lockup scheme for it"
  }
  dict lappend flops_by_clock $clock $inst
}

# Synchroniser pairs
# Each first stage is chained straight into its second stage. Synthesis names the
# second stage after the signal it drives, so it is found as the one flop whose D the
# first stage reaches through at most two gates (the synchronous reset).
proc data_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![$master isBlock] && ![regexp {^(DFF|DHL|DLL|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[data_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set second_stage_of [dict create]
foreach {clock insts} $flops_by_clock {
  foreach inst $insts {
    set name [$inst getName]
    if {![string match $first_stage_pattern $name]} {
      continue
    }
    set second [lsearch -all -inline -exact -not [data_loads [[$inst findITerm QN] getNet] 2] $inst]
    set second [lmap flop $second {expr {$flop in $insts ? $flop : [continue]}}]
    if {[llength $second] != 1} {
      error "$name: [llength $second] second stages on $clock"
    }
    dict set second_stage_of $inst [lindex $second 0]
    puts "Synchroniser $name, then [[lindex $second 0] getName]"
  }
}

# Chain ends
# At the top a segment ends at the first block's scan_in[i], in a partition at scan_out[i].
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [net_of [$inst findITerm Y]]
      if {$output ne ""} {
        lappend found {*}[reach $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set sources {}
set sinks {}
set block_lengths {}
set block_exits {}
set chained_blocks {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set source [$block findBTerm "scan_in\[$chain\]"]
  lappend sources $source
  set net [$source getNet]
  set ends [expr {$net eq "NULL" ? {} : [reach $net]}]
  set block_pins [lsearch -all -inline -glob [lmap end $ends {
    expr {[string match *dbITerm* $end] ? $end : ""}
  }] *dbITerm*]
  if {[llength $block_pins] > 1} {
    error "scan_in\[$chain\] reaches [llength $block_pins] block pins"
  }
  if {[llength $block_pins] == 0} {
    lappend sinks [$block findBTerm "scan_out\[$chain\]"]
    lappend block_lengths 0
    lappend block_exits ""
    continue
  }
  lappend sinks [lindex $block_pins 0]

  # Block segments, from each block's stitch report
  set length 0
  set pin [lindex $block_pins 0]
  set visited {}
  while {[string match *dbITerm* $pin]} {
    set inst [$pin getInst]
    if {$inst in $visited} {
      error "chain $chain enters [$inst getName] twice"
    }
    lappend visited $inst
    if {$inst ni $chained_blocks} {
      lappend chained_blocks $inst
    }
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name ne "scan_in\[$chain\]"} {
      error "chain $chain enters [$inst getName] at $pin_name"
    }
    if {![info exists segments($master)]} {
      set report $::env(BLOCK_DIR_$master)/reports/5_stitch.txt
      if {![file readable $report]} {
        error "$report not readable: the top's chains are balanced against the segments of $master"
      }
      set channel [open $report]
      foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) flops (\d+)} $line -> index flops]} {
          set segments($master,$index) $flops
        }
      }
      close $channel
      set segments($master) 1
    }
    if {![info exists segments($master,$chain)]} {
      error "no segment $chain in the stitch report of $master"
    }
    incr length $segments($master,$chain)
    set exit_pin [$inst findITerm "scan_out\[$chain\]"]
    set out [net_of $exit_pin]
    set next [expr {$out eq "" ? {} : [reach $out]}]
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] ends after [$inst getName]/scan_out\[$chain\]"
    }
    set pin [lindex $next 0]
  }
  if {[$pin getName] ne "scan_out\[$chain\]"} {
    error "chain $chain leaves at [$pin getName]"
  }
  lappend block_lengths $length
  lappend block_exits $exit_pin
}

# Segment lengths
# Flops go first to the chains that are shortest through the blocks.
set clock_order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops_by_clock $a]] - [llength [dict get $::flops_by_clock $b]]}
}}} [dict keys $flops_by_clock]]
set flop_count 0
foreach clock $clock_order {
  incr flop_count [llength [dict get $flops_by_clock $clock]]
}
set total [expr {$flop_count + [tcl::mathop::+ {*}$block_lengths]}]
set level_length [expr {$total / $chains}]
set targets {}
foreach length $block_lengths {
  lappend targets [expr {max(0, $level_length - $length)}]
}
set remainder [expr {$flop_count - [tcl::mathop::+ {*}$targets]}]
while {$remainder != 0} {
  set step [expr {$remainder > 0 ? 1 : -1}]
  set best -1
  for {set chain 0} {$chain < $chains} {incr chain} {
    set whole [expr {[lindex $targets $chain] + [lindex $block_lengths $chain]}]
    if {$step < 0 && [lindex $targets $chain] == 0} {
      continue
    }
    if {$best < 0 || ($step > 0 && $whole < $best_whole) || ($step < 0 && $whole > $best_whole)} {
      set best $chain
      set best_whole $whole
    }
  }
  lset targets $best [expr {[lindex $targets $best] + $step}]
  incr remainder [expr {-$step}]
}

# Cells swept around the chain ends, one clock after the other
# Every chain starts and ends near the centre of the chains' ends on the south edge, so
# runs of this order are sectors of the core around that centre, swept from the west
# through the north to the east. A synchroniser pair moves as one unit. A unit's fifth
# element is its flop's clock net, its sixth the flop's angle from that centre.
set end_points [lmap terminal [concat $sources $sinks] {center [$terminal getBBox]}]
set hub_x [expr {double([tcl::mathop::+ {*}[lmap point $end_points {lindex $point 0}]]) / [llength $end_points]}]
set hub_y [expr {double([tcl::mathop::+ {*}[lmap point $end_points {lindex $point 1}]]) / [llength $end_points]}]
set units {}
set paired [dict values $second_stage_of]
foreach clock $clock_order {
  set clock_units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {$inst in $paired} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage_of $inst]} {
      lappend members [dict get $second_stage_of $inst]
    }
    lassign [center [$inst getBBox]] x y
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend clock_units [list $x $y $clock $members $clock_net [expr {atan2($x - $hub_x, $y - $hub_y)}]]
  }
  lappend units {*}[lsort -real -index 5 $clock_units]
}

# Output region
# At a top the chain comes back from the last block through the flops east of the
# blocks, so that it runs west to east with the data and ends under the output region.
set east_edge ""
foreach inst $chained_blocks {
  set x [[$inst getBBox] xMax]
  if {$east_edge eq "" || $x > $east_edge} {
    set east_edge $x
  }
}
set ingress_units {}
set output_units {}
foreach unit $units {
  if {$east_edge ne "" && [lindex $unit 0] > $east_edge} {
    lappend output_units $unit
  } else {
    lappend ingress_units $unit
  }
}
set output_count 0
foreach unit $output_units {
  incr output_count [llength [lindex $unit 3]]
}

# The output region is a narrow strip along the east edge, so its flops go in bands by
# height to as few chains as their targets allow, from the last chain down, whose ports
# lie furthest east. Spread over every chain, each chain climbed the strip and came back.
set output_units [lsort -integer -index 1 $output_units]
set output_targets [lrepeat $chains 0]
set left $output_count
for {set chain [expr {$chains - 1}]} {$chain >= 0 && $left > 0} {incr chain -1} {
  set share [expr {min($left, [lindex $targets $chain])}]
  lset output_targets $chain $share
  incr left [expr {-$share}]
}
if {$left} {
  error "$left output-region flops find no room in the chains' targets"
}
set ingress_targets [lmap target $targets output $output_targets {expr {$target - $output}}]
puts "Output region: $output_count flops on [llength [lsearch -all -not -exact $output_targets 0]] chains"

# Strips, one a chain in port order
proc cut_strips {units targets} {
  set pieces {}
  set position 0
  set carry 0
  foreach target $targets {
    set piece {}
    set count 0
    set want [expr {$target - $carry}]
    while {$count < $want && $position < [llength $units]} {
      set unit [lindex $units $position]
      lappend piece $unit
      incr count [llength [lindex $unit 3]]
      incr position
    }
    set carry [expr {$count - $want}]
    lappend pieces $piece
  }
  if {$position != [llength $units]} {
    error "[expr {[llength $units] - $position}] units left after cutting the chains"
  }
  return $pieces
}

set pieces [cut_strips $ingress_units $ingress_targets]
set output_pieces [cut_strips $output_units $output_targets]

# Clock domains
# A link between flops under different clock gates sees the skew between the gates'
# branches, and at FF nearly every such link took hold cells (1,360 of the stage's 1,756
# in release 1.0), where links under one gate took almost none. Each such link is
# therefore charged SCAN_DOMAIN_PENALTY um on top of its length. At 3 um the stage's
# links between gates fell to 476 and its hold buffers after the tree from 1,689 to 778,
# for 11% more stitching wire at placement; 6 um spared only 132 more for another 6%.
# At 2 um the stage's placed stitching is 3.5% shorter than at 3 and the top's 2.8%,
# for 184 and 221 more links between gates.
set domain_penalty [expr {$::env(SCAN_DOMAIN_PENALTY) * [$block getDbUnitsPerMicron]}]

# Order within a sector or strip
# A snake north along its west half and south along its east half, then 2-opt and
# single-cell moves with both ends held. A unit's clock net names its clock gate's branch
# before the tree is built.
proc order_units {units entry exit} {
  if {[llength $units] < 2} {
    return $units
  }
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set path [concat \
    [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]]

  set points [concat [list $entry] $path [list $exit]]
  set last [expr {[llength $points] - 2}]
  set domains [dict create]
  for {set k 0} {$k < [llength $points]} {incr k} {
    set x($k) [lindex $points $k 0]
    set y($k) [lindex $points $k 1]
    set domain [lindex $points $k 4]
    if {$domain ne "" && ![dict exists $domains $domain]} {
      dict set domains $domain [dict size $domains]
    }
    set z($k) [expr {$domain eq "" ? -1 : [dict get $domains $domain]}]
  }
  set penalty $::domain_penalty
  set route {}
  for {set k 0} {$k < [llength $points]} {incr k} {
    lappend route $k
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set a [lindex $route [expr {$i - 1}]]
      set b [lindex $route $i]
      set ab [expr {(abs($x($a) - $x($b)) + abs($y($a) - $y($b)) + ($z($a) != $z($b) && $z($a) >= 0 && $z($b) >= 0) * $penalty)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        set delta [expr {(abs($x($a) - $x($c)) + abs($y($a) - $y($c)) + ($z($a) != $z($c) && $z($a) >= 0 && $z($c) >= 0) * $penalty)
                         + (abs($x($b) - $x($d)) + abs($y($b) - $y($d)) + ($z($b) != $z($d) && $z($b) >= 0 && $z($d) >= 0) * $penalty)
                         - $ab - (abs($x($c) - $x($d)) + abs($y($c) - $y($d)) + ($z($c) != $z($d) && $z($c) >= 0 && $z($d) >= 0) * $penalty)}]
        if {$delta < 0} {
          set route [lreplace $route $i $j {*}[lreverse [lrange $route $i $j]]]
          set b [lindex $route $i]
          set ab [expr {(abs($x($a) - $x($b)) + abs($y($a) - $y($b)) + ($z($a) != $z($b) && $z($a) >= 0 && $z($b) >= 0) * $penalty)}]
          set improved 1
        }
      }
    }

    # Single-cell moves
    for {set i 1} {$i <= $last} {incr i} {
      set p [lindex $route [expr {$i - 1}]]
      set u [lindex $route $i]
      set n [lindex $route [expr {$i + 1}]]
      set gain [expr {(abs($x($p) - $x($u)) + abs($y($p) - $y($u)) + ($z($p) != $z($u) && $z($p) >= 0 && $z($u) >= 0) * $penalty) + (abs($x($u) - $x($n)) + abs($y($u) - $y($n)) + ($z($u) != $z($n) && $z($u) >= 0 && $z($n) >= 0) * $penalty)
                      - (abs($x($p) - $x($n)) + abs($y($p) - $y($n)) + ($z($p) != $z($n) && $z($p) >= 0 && $z($n) >= 0) * $penalty)}]
      set best ""
      set best_cost $gain
      for {set j 0} {$j <= $last} {incr j} {
        if {$j == $i - 1 || $j == $i} {
          continue
        }
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        set cost [expr {(abs($x($c) - $x($u)) + abs($y($c) - $y($u)) + ($z($c) != $z($u) && $z($c) >= 0 && $z($u) >= 0) * $penalty) + (abs($x($u) - $x($d)) + abs($y($u) - $y($d)) + ($z($u) != $z($d) && $z($u) >= 0 && $z($d) >= 0) * $penalty)
                        - (abs($x($c) - $x($d)) + abs($y($c) - $y($d)) + ($z($c) != $z($d) && $z($c) >= 0 && $z($d) >= 0) * $penalty)}]
        if {$cost < $best_cost} {
          set best $j
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        set route [lreplace $route $i $i]
        set route [linsert $route [expr {$best < $i ? $best + 1 : $best}] $u]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap k [lrange $route 1 end-1] {lindex $points $k}]
}

# Order by link
# A flop's output net already runs to its loads, so a link adds the wire from the next
# scan input to the nearest pin of that net, and a link between clock gates costs
# SCAN_DOMAIN_PENALTY more. The same moves refine the order by that cost. A link costs
# another amount each way, so 2-opt keeps the sums of the links in both directions along
# the route.
proc scan_input_point {inst} {
  lassign [[$inst findITerm SI] getAvgXY] found x y
  return [list $x $y]
}

proc nearest {points target} {
  lassign $target x y
  set best ""
  foreach point $points {
    set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

proc output_points {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lassign [$output getAvgXY] found x y
    return [list [list $x $y]]
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lappend points [center [$bterm getBBox]]
  }
  return $points
}

proc clock_net_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc link_sums {route last cost_name forward_name backward_name} {
  upvar $cost_name cost $forward_name forward $backward_name backward
  set forward(1) 0
  set backward(1) 0
  for {set k 1} {$k < $last} {incr k} {
    set a [lindex $route $k]
    set b [lindex $route [expr {$k + 1}]]
    set forward([expr {$k + 1}]) [expr {$forward($k) + $cost($a,$b)}]
    set backward([expr {$k + 1}]) [expr {$backward($k) + $cost($b,$a)}]
  }
}

proc order_links {units entry exit} {
  set count [expr {[llength $units] + 2}]
  if {$count < 4} {
    return $units
  }
  set last [expr {$count - 2}]
  set output(0) [list $entry]
  set input([expr {$count - 1}]) $exit
  set output_domain(0) ""
  set input_domain([expr {$count - 1}]) ""
  for {set k 1} {$k <= $last} {incr k} {
    set members [lindex $units [expr {$k - 1}] 3]
    set input($k) [scan_input_point [lindex $members 0]]
    set output($k) [output_points [lindex $members end]]
    set input_domain($k) [clock_net_of [lindex $members 0]]
    set output_domain($k) [clock_net_of [lindex $members end]]
  }

  # Link costs
  # The chain's ends belong to no clock gate.
  for {set a 0} {$a <= $last} {incr a} {
    for {set b 1} {$b < $count} {incr b} {
      if {$a == $b} {
        continue
      }
      set cost($a,$b) [nearest $output($a) $input($b)]
      if {$output_domain($a) ne "" && $input_domain($b) ne "" && $output_domain($a) ne $input_domain($b)} {
        set cost($a,$b) [expr {$cost($a,$b) + $::domain_penalty}]
      }
    }
  }

  set route {}
  for {set k 0} {$k < $count} {incr k} {
    lappend route $k
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      link_sums $route $last cost forward backward
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set a [lindex $route [expr {$i - 1}]]
        set b [lindex $route $i]
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        if {$cost($a,$c) + $backward($j) - $backward($i) + $cost($b,$d) <
            $cost($a,$b) + $forward($j) - $forward($i) + $cost($c,$d)} {
          set route [lreplace $route $i $j {*}[lreverse [lrange $route $i $j]]]
          link_sums $route $last cost forward backward
          set improved 1
        }
      }
    }

    # Single-cell moves
    for {set i 1} {$i <= $last} {incr i} {
      set p [lindex $route [expr {$i - 1}]]
      set u [lindex $route $i]
      set n [lindex $route [expr {$i + 1}]]
      set best ""
      set best_cost [expr {$cost($p,$u) + $cost($u,$n) - $cost($p,$n)}]
      for {set j 0} {$j <= $last} {incr j} {
        if {$j == $i - 1 || $j == $i} {
          continue
        }
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        set move [expr {$cost($c,$u) + $cost($u,$d) - $cost($c,$d)}]
        if {$move < $best_cost} {
          set best $j
          set best_cost $move
        }
      }
      if {$best ne ""} {
        set route [lreplace $route $i $i]
        set route [linsert $route [expr {$best < $i ? $best + 1 : $best}] $u]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap k [lrange $route 1 end-1] {lindex $units [expr {$k - 1}]}]
}

# Lockup latch site
# Inside the core and below any macro it would overlap; detailed placement legalises it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc latch_site {point width height} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  foreach box $::macro_boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set y [expr {max([$core yMin], [$box yMin] - $height)}]
    }
  }
  return [list $x $y]
}

proc terminal_point {terminal} {
  return [center [$terminal getBBox]]
}

# Stitching
set orphans {}
proc note_driver {net} {
  if {$net ne "NULL" && [driver_of $net] ne ""} {
    lappend ::orphans [[[driver_of $net] getInst] getName]
  }
}

proc link {from_net to_iterm} {
  note_driver [$to_iterm getNet]
  $to_iterm disconnect
  $to_iterm connect $from_net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc add_latch {name clock_net point} {
  set master $::latch_master
  lassign [latch_site $point [$master getWidth] [$master getHeight]] x y
  set latch [odb::dbInst_create [ord::get_db_block] $master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

set clock_nets [dict create]
foreach clock $scan_clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm ne "NULL"} {
    dict set clock_nets $clock [$bterm getNet]
  }
}

set summary {}
set scan_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lindex $pieces $chain]
  set output_piece [lindex $output_pieces $chain]
  if {![llength $piece] && ![llength $output_piece]} {
    error "chain $chain has no flops at this level"
  }
  set chain_segments [list [list [lindex $sources $chain] [lindex $sinks $chain] $piece ""]]
  if {[llength $output_piece]} {
    lappend chain_segments [list [lindex $block_exits $chain] [$block findBTerm "scan_out\[$chain\]"] $output_piece _output]
  }

  set cells {}
  set latches 0
  foreach segment $chain_segments {
    lassign $segment source sink piece suffix
    set entry [terminal_point $source]
    set exit [terminal_point $sink]

    # Entry net
    # Leaving a block, the block's scan_out takes a net of its own, and its old net,
    # left without a driver, joins the port at the exit.
    if {[string match *dbITerm* $source]} {
      $source disconnect
      set net [new_net "[[$source getInst] getName]_scan_out_$chain"]
      $source connect $net
    } else {
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [new_net "scan_in\[$chain\]"]
        $source connect $net
      }
    }
    if {[string match *dbITerm* $sink]} {
      note_driver [$sink getNet]
      $sink disconnect
    }

    set piece_clocks {}
    foreach clock $clock_order {
      if {[lsearch -index 2 -exact $piece $clock] >= 0} {
        lappend piece_clocks $clock
      }
    }

    set point $entry
    set net_points [list $entry]
    foreach clock $piece_clocks {
      set clock_units [lsearch -all -inline -index 2 -exact $piece $clock]
      foreach unit [order_links [order_units $clock_units $point $exit] $point $exit] {
        foreach inst [lindex $unit 3] {
          link $net [$inst findITerm SI]
          set scan_length [expr {$scan_length + [nearest $net_points [scan_input_point $inst]]}]
          set point [center [$inst getBBox]]
          set output [$inst findITerm QN]
          if {[$output getNet] eq "NULL"} {
            $output connect [new_net "[$inst getName]_scan"]
          }
          set net [$output getNet]
          set net_points [output_points $inst]
          lappend cells $inst
        }
      }

      # Lockup latch on the run's root clock
      # The segment's last latch stands beside the exit pin, so that the port path starts there.
      set ends_segment [expr {$clock eq [lindex $piece_clocks end]}]
      set site [expr {$ends_segment ? $exit : $point}]
      lassign [add_latch scan_lockup_${chain}_$clock$suffix [dict get $clock_nets $clock] $site] latch output
      link $net [$latch findITerm D]
      set point [center [$latch getBBox]]
      set scan_length [expr {$scan_length + [nearest $net_points $point]}]
      set net_points [list $point]
      set net $output
      incr latches
    }

    # Exit
    if {[string match *dbITerm* $sink]} {
      $sink connect $net
    } else {
      set port_net [$sink getNet]
      if {$port_net eq "NULL"} {
        $sink connect $net
      } else {
        foreach iterm [$port_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend orphans [[$iterm getInst] getName]
            $iterm disconnect
          }
        }
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $port_net
        }
        odb::dbNet_destroy $net
      }
    }
    set scan_length [expr {$scan_length + [nearest $net_points $exit]}]
  }
  lappend summary [list $chain [llength $cells] $latches [expr {[llength $cells] % 2}] \
    [lindex $block_lengths $chain]]
}

# Sweep of unloaded buffers and ties
# Candidates are held by name: the handle of a destroyed object is not safe to use.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed 0
while {[llength $orphans]} {
  set inst [$block findInst [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$inst eq "NULL" || ![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      incr loaded [load_count $net]
    } else {
      lappend inputs $net
    }
  }
  if {$loaded} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {[load_count $net] == 0} {
      note_driver $net
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

connect_supply

# Report
# The top's stitch reads a partition's segment lengths from it.
set channel [open $report_dir/5_stitch.txt w]
puts $channel "chains $chains"
set wholes {}
foreach entry $summary {
  lassign $entry chain flops latches inverting through_blocks
  puts $channel "chain $chain flops $flops latches $latches inverting $inverting through_blocks $through_blocks"
  lappend wholes [expr {$flops + $through_blocks}]
}
set mean [expr {double([tcl::mathop::+ {*}$wholes]) / $chains}]
set longest [tcl::mathfunc::max {*}$wholes]
puts $channel [format "flops %d left_off %d" $flop_count [llength $left_off]]
puts $channel [format "longest %d shortest %d mean %.2f above_mean %.2f%%" $longest \
  [tcl::mathfunc::min {*}$wholes] $mean [expr {100.0 * ($longest - $mean) / $mean}]]
puts $channel [format "stitch_length_um %.1f (placement, each scan input to the nearest pin of its net)" [microns $scan_length]]
puts $channel "buffers_removed $removed"
close $channel
puts [exec cat $report_dir/5_stitch.txt]

write_db $build_dir/5_stitch.odb
