# Usage: DATABASE=build/LEVEL/6_dpl.odb openroad -exit -no_init scripts/check_floorplan.tcl

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Database
if {![info exists ::env(DATABASE)]} {
  error "set DATABASE to the placed database of a level, for example build/duckweed_stage/6_dpl.odb"
}
set database $::env(DATABASE)
if {![file readable $database]} {
  error "$database is not readable"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $level in $database"

# Sizes from the package
set package_file rtl/duckweed_pkg.sv
if {[info exists ::env(PACKAGE_FILE)]} {
  set package_file $::env(PACKAGE_FILE)
}
set channel [open $package_file]
set package_text [read $channel]
close $channel
set package [dict create]
foreach {line name value} [regexp -all -inline -line {^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $package_text] {
  dict set package $name [expr [regsub -all {\m[A-Z][A-Z0-9_]*\M} $value {[dict get $package &]}]]
}
foreach name {LANES STAGES} {
  if {![dict exists $package $name]} {
    error "$name not found in $package_file"
  }
}

# Pins
# The edge of a pin is the die edge that its shape touches.
proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {$box eq ""} {
    return {}
  }
  set edge inside
  if {[$box xMin] <= [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$::die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$::die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$::die yMax]} {
    set edge north
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $edge $layer $x $y]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    miss "pin [$bterm getName] is not placed"
    continue
  }
  dict set signal_pins [$bterm getName] $place
}

proc edge_of {name} {
  return [lindex [dict get $::signal_pins $name] 0]
}

# Routing layers
# The flow records its signal layers in the database with set_routing_layers.
proc layer_name {level} {
  if {$level <= 0} {
    return unset
  }
  return [[$::tech findRoutingLayer $level] getName]
}
set lowest [layer_name [$block getMinRoutingLayer]]
set highest [layer_name [$block getMaxRoutingLayer]]
puts "signal routing layers $lowest to $highest"

if {$level eq "duckweed_stage"} {

  # Outline
  # Utilisation is judged on the floorplan checkpoint beside the placed database, before
  # taps and repair buffers.
  set floorplan_file [file join [file dirname $database] 2_floorplan.odb]
  if {[info exists ::env(FLOORPLAN_DATABASE)]} {
    set floorplan_file $::env(FLOORPLAN_DATABASE)
  }
  if {![file readable $floorplan_file]} {
    error "floorplan checkpoint $floorplan_file is not readable"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set used 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set utilisation [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
  puts [format "utilisation at the floorplan %.2f%%" $utilisation]
  if {abs($utilisation - 52.0) > 1.0} {
    miss [format "utilisation at the floorplan is %.2f%%, not 52%% within 1 point" $utilisation]
  }

  set aspect [expr {double([$core dy]) / [$core dx]}]
  puts [format "core %.3f x %.3f um, height over width %.4f" [microns [$core dx]] [microns [$core dy]] $aspect]
  if {abs($aspect / 1.5 - 1.0) > 0.02} {
    miss [format "core height over width is %.4f, not 1.5 within 2%%" $aspect]
  }

  # Sum memories
  # One row along the south edge, as mirrored pairs (MY, then R0) whose pin edges face a
  # lane channel. An odd count ends with a single mirrored memory.
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [list [[$inst getBBox] xMin] $inst]
    }
  }
  set memories [lmap pair [lsort -integer -index 0 $memories] {lindex $pair 1}]
  set expected [expr {[dict get $package LANES] / 2}]
  puts "[llength $memories] sum memories, LANES/2 is $expected"
  if {[llength $memories] != $expected} {
    miss "[llength $memories] sum memories, LANES/2 is $expected"
  }

  # A memory may stand a little above the core's edge, on the row grid
  set south_limit 1.0
  # A lane channel needs room for the lane logic between the halos
  set minimum_channel 2.0
  set row_y ""
  foreach memory $memories {
    set name [$memory getName]
    set box [$memory getBBox]
    if {$row_y eq ""} {
      set row_y [$box yMin]
    } elseif {[$box yMin] != $row_y} {
      miss "memory $name is not in the row of the first memory"
    }
    if {[microns [expr {[$box yMin] - [$core yMin]}]] > $south_limit} {
      miss [format "memory %s stands %.2f um above the core's south edge" $name [microns [expr {[$box yMin] - [$core yMin]}]]]
    }
  }

  proc pin_side {memory} {
    set sum 0.0
    set count 0
    foreach iterm [$memory getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
    set box [$memory getBBox]
    return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  }

  for {set k 0} {$k < [llength $memories]} {incr k 2} {
    set first [lindex $memories $k]
    set second [lindex $memories [expr {$k + 1}]]
    if {[$first getOrient] ne "MY" || [pin_side $first] ne "east"} {
      miss "memory [$first getName] opens a pair but is [$first getOrient] with its pins [pin_side $first]"
    }
    if {$second eq ""} {
      continue
    }
    if {[$second getOrient] ne "R0" || [pin_side $second] ne "west"} {
      miss "memory [$second getName] closes a pair but is [$second getOrient] with its pins [pin_side $second]"
    }
    set lane_channel [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
    puts [format "lane channel %d: %.2f um" [expr {$k / 2}] $lane_channel]
    if {$lane_channel < $minimum_channel} {
      miss [format "lane channel between %s and %s is %.2f um" [$first getName] [$second getName] $lane_channel]
    }
  }

  # Pins
  # The vector and the bus enter west and leave east on M4 and M6, bit for bit in the same
  # order, so that each stage's outputs face the next stage's inputs. Everything else is
  # south.
  set west {}
  set east {}
  dict for {name place} $signal_pins {
    lassign $place edge layer x y
    if {[string match vec_in_* $name] || [string match bus_in_* $name]} {
      lappend west [list $y $name]
      set wanted west
    } elseif {[string match vec_out_* $name] || [string match bus_out_* $name]} {
      lappend east [list $y $name]
      set wanted east
    } else {
      set wanted south
    }
    if {$edge ne $wanted} {
      miss "pin $name is on the $edge edge, not $wanted"
    }
    if {$wanted ne "south" && $layer ni {M4 M6}} {
      miss "pin $name is on $layer, not M4 or M6"
    }
  }
  set west_order [lmap pair [lsort -integer -index 0 $west] {string map {_in_ _out_} [lindex $pair 1]}]
  set east_order [lmap pair [lsort -integer -index 0 $east] {lindex $pair 1}]
  puts "[llength $west_order] west pins, [llength $east_order] east pins"
  if {$west_order ne $east_order} {
    set shown 0
    foreach in_name $west_order out_name $east_order {
      if {$in_name ne $out_name && $shown < 10} {
        miss "west and east orders differ: $in_name faces $out_name"
        incr shown
      }
    }
    if {!$shown} {
      miss "west and east orders differ"
    }
  }

  if {$lowest ne "M2" || $highest ne "M6"} {
    miss "signal routing layers are $lowest to $highest, not M2 to M6"
  }

} elseif {$level eq "duckweed"} {

  # Stages
  # One row from west to east in index order, with narrow channels that hold no cells.
  set maximum_channel 12.0
  set stages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "duckweed_stage"} {
      lappend stages [list [[$inst getBBox] xMin] $inst]
    }
  }
  set stages [lmap pair [lsort -integer -index 0 $stages] {lindex $pair 1}]
  puts "[llength $stages] stages, STAGES is [dict get $package STAGES]"
  if {[llength $stages] != [dict get $package STAGES]} {
    miss "[llength $stages] stages placed, STAGES is [dict get $package STAGES]"
  }
  set previous ""
  set index 0
  foreach stage $stages {
    if {[$stage getName] ne "u_stage$index"} {
      miss "[$stage getName] is stage $index from the west"
    }
    if {$previous ne ""} {
      if {[[$stage getBBox] yMin] != [[$previous getBBox] yMin]} {
        miss "[$stage getName] is not in the row of [$previous getName]"
      }
      set gap [microns [expr {[[$stage getBBox] xMin] - [[$previous getBBox] xMax]}]]
      puts [format "channel %s to %s: %.2f um" [$previous getName] [$stage getName] $gap]
      if {$gap <= 0 || $gap > $maximum_channel} {
        miss [format "channel between %s and %s is %.2f um (above 0, at most %.0f)" \
          [$previous getName] [$stage getName] $gap $maximum_channel]
      }
    }
    set previous $stage
    incr index
  }

  # Pins
  set sides {
    north {recirc_*}
    west {fresh_* pt_in_*}
    east {out_* pt_out_*}
    south {ahb_* tck trst_n tms tdi tdo scan_* clk_core clk_fabric rst_core_n rst_fabric_n}
  }
  dict for {name place} $signal_pins {
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {$wanted eq ""} {
      miss "pin $name has no edge in the floorplan rules"
    } elseif {[edge_of $name] ne $wanted} {
      miss "pin $name is on the [edge_of $name] edge, not $wanted"
    }
  }

  if {$highest ne "M7"} {
    miss "signals route up to $highest, not M7"
  }

} else {
  error "no floorplan rules for level $level"
}

if {[llength $misses]} {
  puts "$level: [llength $misses] floorplan rules missed"
  exit 1
}
puts "$level: floorplan rules hold"
