# Scan stitching wirelength against the level's total wirelength

set chain_map_procedures_only 1
source [file dirname [info script]]/chain_map.tcl

set share_limit 5.0

proc point_of {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terms_of {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc half_perimeter {net} {
  set terms [terms_of $net]
  if {[llength $terms] < 2} {
    return 0
  }
  lassign [point_of [lindex $terms 0]] x_low y_low
  set x_high $x_low
  set y_high $y_low
  foreach term [lrange $terms 1 end] {
    lassign [point_of $term] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  return [expr {$x_high - $x_low + $y_high - $y_low}]
}

# Routed length
# Summed from the wire's points, since dbWire length rounds each net to whole microns.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 {set previous ""}
      1 - 2 - 3 {set previous [$decoder getPoint]}
      4 - 5 {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
  }
  return $length
}

proc net_length {net routed} {
  if {$routed} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [routed_length $wire]}]
  }
  return [half_perimeter $net]
}

# Scan branch of a net that also feeds logic
# A flop's output also feeds its logic, so the link adds only its branch, taken as the
# distance from the scan input to the nearest other pin of the net.
proc branch_length {net load} {
  lassign [point_of $load] x y
  set nearest ""
  foreach term [terms_of $net] {
    if {$term eq $load} {
      continue
    }
    lassign [point_of $term] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {$nearest eq "" ? 0 : $nearest}]
}

# Scan and total wirelength of one level, in database units
proc level_wirelength {block} {
  set nets {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
    if {!$routed && [$net getWire] ne "NULL" && [[$net getWire] length] > 0} {
      set routed 1
    }
  }
  set total 0
  foreach net $nets {
    incr total [net_length $net $routed]
  }
  if {$total == 0} {
    error "no wirelength in [$block getName]"
  }

  # Links of every chain, up to the blocks' scan pins
  set chains [scan_chain_count $block]
  if {$chains == 0} {
    error "no scan_in ports in [$block getName]"
  }
  set scan 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set trace [trace_chain $chain [dict create] $block]
    foreach text [dict get $trace misses] {
      if {![string match "*no chain map*" $text]} {
        error "chain trace: $text"
      }
    }
    foreach link [dict get $trace links] {
      lassign $link from to path
      for {set k 0} {$k < [llength $path]} {incr k} {
        set net [lindex $path $k]
        if {$k + 1 < [llength $path]} {
          set load [[[driver_of [lindex $path [expr {$k + 1}]]] getInst] findITerm A]
        } else {
          set load $to
        }
        if {[llength [terms_of $net]] <= 2} {
          incr scan [net_length $net $routed]
        } else {
          incr scan [branch_length $net $load]
        }
      }
    }
  }
  return [list $scan $total $routed]
}

proc share_line {name scan total routed dbu} {
  set method [expr {$routed ? "routed" : "estimated from placement (HPWL), not routed"}]
  return [format "%s: scan stitching %.1f um of %.1f um, %.2f%%, %s" $name \
    [expr {double($scan) / $dbu}] [expr {double($total) / $dbu}] [expr {100.0 * $scan / $total}] $method]
}

# The level, and at a top each hardened block as often as it is placed
# SCAN_DB names the level's database. A top also needs SCAN_BLOCK_DBS, pairs of block
# master and database; the design's share is the one held to the limit.
proc measure {} {
  global share_limit
  if {![info exists ::env(SCAN_DB)] || ![file readable $::env(SCAN_DB)]} {
    error "SCAN_DB not set or not readable"
  }
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [level_wirelength $block] scan total routed
  set lines [list [share_line [$block getName] $scan $total $routed $dbu]]

  set copies [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      dict incr copies [$master getName]
    }
  }
  set databases [expr {[info exists ::env(SCAN_BLOCK_DBS)] ? $::env(SCAN_BLOCK_DBS) : {}}]
  set design_scan $scan
  set design_total $total
  dict for {master count} $copies {
    if {![dict exists $databases $master] || ![file readable [dict get $databases $master]]} {
      error "no database of $master in SCAN_BLOCK_DBS"
    }
    set block_db [odb::dbDatabase_create]
    odb::read_db $block_db [dict get $databases $master]
    set inner [[$block_db getChip] getBlock]
    lassign [level_wirelength $inner] block_scan block_total block_routed
    lappend lines [share_line "$master (x$count)" $block_scan $block_total $block_routed [$inner getDbUnitsPerMicron]]
    set design_scan [expr {$design_scan + $count * $block_scan * $dbu / [$inner getDbUnitsPerMicron]}]
    set design_total [expr {$design_total + $count * $block_total * $dbu / [$inner getDbUnitsPerMicron]}]
    set routed [expr {$routed && $block_routed}]
  }
  if {[dict size $copies]} {
    lappend lines [share_line "design" $design_scan $design_total $routed $dbu]
  }
  return [list [expr {100.0 * $design_scan / $design_total}] $lines]
}

# Exit status 1 over the limit, or on any failure to run
if {[catch {measure} result]} {
  puts "FAIL scan_wirelength: $result"
  exit 1
}
lassign $result share lines
foreach line $lines {
  puts "scan_wirelength $line"
}
if {$share >= $share_limit} {
  puts [format "FAIL scan_wirelength: %.2f%%, limit %.0f%%" $share $share_limit]
  exit 1
}
puts [format "scan_wirelength: %.2f%%, under %.0f%%: pass" $share $share_limit]
exit 0
