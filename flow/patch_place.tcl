# Functional patch: new cells into free sites, new flops onto a chain and a clock leaf

source [file dirname [info script]]/patch_common.tcl

read_db $build_dir/10_cones.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
legalise_patch_cells $report_dir/11_place_placement.rpt

# Ungated leaves
# A leaf qualifies when buffers alone lead from a clock port to it, with an even number
# of inversions, and it belongs to that port. Each new register is clocked straight from
# clk_core or clk_fabric, which the cone step has checked against the patched synthesis.
proc ungated_leaf {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {$inverted} {
        return ""
      }
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* - HB* {set net [[$inst findITerm A] getNet]}
      INV* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      default {return ""}
    }
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set leaf_of [dict create]
set ungated_flops [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [patch_cell $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaf_of $name]} {
    dict set leaf_of $name [ungated_leaf $net]
  }
  set port [dict get $leaf_of $name]
  if {[dict exists $ungated_flops $port]} {
    dict lappend ungated_flops $port $inst
  }
}
dict for {port flops} $ungated_flops {
  puts "Flops on ungated $port leaves: [llength $flops]"
}

# New flops
# Each takes the clock leaf of the nearest flop on an ungated leaf of its own clock, and
# goes into the chain link between two such flops (one's QN straight to the next's SI)
# that it lengthens least, taking the next flop's scan enable. No lockup latch is needed
# there, since all three share one ungated tree of one clock.
set channel [open $build_dir/10_cones.nets]
set touched [split [string trim [read $channel]] \n]
close $channel
set report [open $report_dir/11_place_scan.rpt w]
foreach name $new_registers {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    set flop [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$flop eq "NULL"} {
    error "new register $name not in the database"
  }
  if {![dict exists $new_register_clocks $name]} {
    error "no clock for new register $name in the cone step's report"
  }
  set port [dict get $new_register_clocks $name]
  set candidates [dict get $ungated_flops $port]
  if {![llength $candidates]} {
    error "no flop on an ungated $port leaf for $name"
  }
  set candidate_set [dict create]
  foreach other $candidates {
    dict set candidate_set $other 1
  }

  set nearest ""
  foreach other $candidates {
    set length [distance $flop $other]
    if {$nearest eq "" || $length < $nearest_length} {
      set nearest $other
      set nearest_length $length
    }
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net

  set best ""
  foreach next $candidates {
    set scan_net [[$next findITerm SI] getNet]
    if {$scan_net eq "NULL"} {
      continue
    }
    set driver [driver_of $scan_net]
    if {$driver eq "" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    set previous [$driver getInst]
    if {![dict exists $candidate_set $previous]} {
      continue
    }
    set added [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq "" || $added < $best_added} {
      set best [list $previous $next]
      set best_added $added
    }
  }
  if {$best eq ""} {
    error "no chain link between flops on ungated $port leaves for $name"
  }
  lassign $best previous next
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${prefix}scan_[llength [$block getNets]]]
    [$flop findITerm QN] connect $output
  }
  [$next findITerm SI] connect $output
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  lappend touched [$clock_net getName] [$scan_net getName] [$output getName] [[[$next findITerm SE] getNet] getName]
  puts $report [format "%s clock %s scan %s -> %s -> %s, %.1f um longer" $name [$clock_net getName] \
    [$previous getName] $name [$next getName] [expr {double($best_added) / $dbu}]]
}
close $report
puts [exec cat $report_dir/11_place_scan.rpt]

connect_supply
set channel [open $build_dir/11_place.nets w]
puts $channel [join [lsort -unique $touched] \n]
close $channel
save_checkpoint 11_place
