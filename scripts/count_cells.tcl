# Usage: openroad -exit -no_init scripts/count_cells.tcl (STAGE_DATABASE, TOP_DATABASE and PLANNED_CELLS override)

set stage_database build/duckweed_stage/final.odb
set top_database build/duckweed/final.odb
if {[info exists ::env(STAGE_DATABASE)]} {
  set stage_database $::env(STAGE_DATABASE)
}
if {[info exists ::env(TOP_DATABASE)]} {
  set top_database $::env(TOP_DATABASE)
}

# Plan of record
# The routed cells of each level by kind, as the design specification gives them under
# Cell budget. The planned size is four stages and the top, and the block may exceed it
# by the tolerance.
set kinds {
  scan_flops          "scan flops"
  other_flops         "other flops"
  register_inverters  "Q inverters into flops"
  q_inverters         "other Q inverters"
  input_buffers       "input port buffers"
  output_buffers      "output port buffers"
  hold_cells          "hold cells"
  hand_hold_cells     "hand hold cells (ECO)"
  clock_tree          "clock tree cells"
  clock_gates         "clock gates"
  lockup_latches      "lockup latches"
  ties                "tie cells"
  repair_buffers      "repair buffers"
  other_logic         "other logic"
}
set plan [dict create \
  duckweed_stage [dict create scan_flops 4791 other_flops 0 register_inverters 0 q_inverters 1801 \
    input_buffers 1686 output_buffers 1670 hold_cells 1894 hand_hold_cells 0 clock_tree 583 \
    clock_gates 7 lockup_latches 32 ties 0 repair_buffers 630 other_logic 8537] \
  duckweed [dict create scan_flops 9271 other_flops 81 register_inverters 3257 q_inverters 3442 \
    input_buffers 2832 output_buffers 1703 hold_cells 1778 hand_hold_cells 3 clock_tree 1017 \
    clock_gates 7 lockup_latches 34 ties 30 repair_buffers 1739 other_logic 6994]]
set tolerance_percent 3.0
set slvt_limit 35.0

set planned_cells 0
foreach kind [dict keys $kinds] {
  incr planned_cells [expr {4 * [dict get $plan duckweed_stage $kind] + [dict get $plan duckweed $kind]}]
}
if {[info exists ::env(PLANNED_CELLS)]} {
  if {![string is integer -strict $::env(PLANNED_CELLS)] || $::env(PLANNED_CELLS) <= 0} {
    error "PLANNED_CELLS is not a cell count: $::env(PLANNED_CELLS)"
  }
  set planned_cells $::env(PLANNED_CELLS)
}

proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    return flop
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ASAP7's flops have only QN, so synthesis puts an inverter after each flop whose Q
# the logic cannot take inverted. Such an inverter is fed by a QN, directly or through
# buffers.
proc fed_by_flop {inst} {
  set net [[$inst findITerm A] getNet]
  for {set hop 0} {$net ne "NULL" && $hop < 16} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      return 0
    }
    switch [kind_of [$driver getInst]] {
      flop {return 1}
      buffer {set net [[[$driver getInst] findITerm A] getNet]}
      default {return 0}
    }
  }
  return 0
}

proc only_flop_data {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads [signal_loads $net]
  foreach iterm $loads {
    if {[kind_of [$iterm getInst]] ne "flop" || [[$iterm getMTerm] getName] ne "D"} {
      return 0
    }
  }
  return [llength $loads]
}

# Kind of a logic cell, first match first. Names tell the cells that a flow step added:
# buffer_ports, hold repair, the ECO's hand hold cells and the clock tree.
proc classify {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return ties
  }
  if {[regexp {^D[HL]L} $master_name]} {
    return lockup_latches
  }
  if {[regexp {^ICG} $master_name]} {
    return clock_gates
  }
  if {[regexp {^SDF} $master_name]} {
    return scan_flops
  }
  if {[$master isSequential]} {
    return other_flops
  }
  if {[regexp {^input[0-9]+$} $name]} {
    return input_buffers
  }
  if {[regexp {^output[0-9]+$} $name]} {
    return output_buffers
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_cells
  }
  if {[regexp {^hold_eco_[0-9]+$} $name]} {
    return hand_hold_cells
  }
  set kind [kind_of $inst]
  if {$kind in {buffer inverter}} {
    set output [[$inst findITerm Y] getNet]
    if {[regexp {^(clkbuf|delaybuf|clkload)_} $name] || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
      return clock_tree
    }
  }
  if {$kind eq "inverter" && [fed_by_flop $inst]} {
    if {[only_flop_data $inst] > 0} {
      return register_inverters
    }
    return q_inverters
  }
  if {$kind eq "buffer" && [$inst getSourceType] eq "TIMING"} {
    return repair_buffers
  }
  return other_logic
}

# Routed cells of one level by kind, with the physical cells apart
proc count_level {level path} {
  if {![file readable $path]} {
    error "$level: routed database $path is not readable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  set counts [dict create]
  foreach kind [dict keys $::kinds] {
    dict set counts $kind 0
  }
  set physical [dict create taps 0 fill 0 decaps 0]
  set blocks [dict create]
  set slvt 0
  set unloaded {}
  set tie_loads [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr physical taps
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      dict incr physical decaps
      continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
      dict incr physical fill
      continue
    }
    set kind [classify $inst]
    dict incr counts $kind
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }

    # Cells without a load
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [signal_loads $net]] || [llength [$net getBTerms]])} {
        incr loaded
      }
    }
    if {$outputs && !$loaded} {
      lappend unloaded [$inst getName]
    }

    # Ties by the instance and value that they hold
    if {$kind eq "ties"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [signal_loads [$iterm getNet]] {
            dict lappend tie_loads "[[$load getInst] getName] [$master getType]" [$inst getName]
          }
        }
      }
    }
  }
  set duplicate_ties 0
  dict for {key ties} $tie_loads {
    incr duplicate_ties [expr {[llength [lsort -unique $ties]] - 1}]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  return [dict create counts $counts cells $cells slvt $slvt physical $physical blocks $blocks \
    unloaded $unloaded duplicate_ties $duplicate_ties]
}

# The hold cell report sources this file for its procedures only
if {[info exists count_cells_procedures_only]} {
  return
}

set stage [count_level duckweed_stage $stage_database]
set top [count_level duckweed $top_database]
set copies 0
if {[dict exists $top blocks duckweed_stage]} {
  set copies [dict get $top blocks duckweed_stage]
}
if {$copies != 4} {
  error "the top holds $copies copies of duckweed_stage, not 4"
}

# Report
set line "%-26s %8s %8s %9s %9s"
puts [format $line kind stage top total planned]
foreach {kind title} $kinds {
  set stage_cells [dict get $stage counts $kind]
  set top_cells [dict get $top counts $kind]
  set planned [expr {4 * [dict get $plan duckweed_stage $kind] + [dict get $plan duckweed $kind]}]
  puts [format $line $title $stage_cells $top_cells [expr {4 * $stage_cells + $top_cells}] $planned]
}
set total_cells [expr {4 * [dict get $stage cells] + [dict get $top cells]}]
puts [format $line "cells" [dict get $stage cells] [dict get $top cells] $total_cells $planned_cells]
foreach item {taps fill decaps} {
  set stage_cells [dict get $stage physical $item]
  set top_cells [dict get $top physical $item]
  puts [format $line "$item (physical)" $stage_cells $top_cells [expr {4 * $stage_cells + $top_cells}] -]
}
puts [format "duplicate ties: stage %d, top %d" [dict get $stage duplicate_ties] [dict get $top duplicate_ties]]

set status 0
set limit [expr {$planned_cells * (1.0 + $tolerance_percent / 100.0)}]
set over [expr {100.0 * ($total_cells - $planned_cells) / $planned_cells}]
if {$total_cells > $limit} {
  puts [format "FAIL %d routed cells, %+.1f%% against the planned %d, beyond %.0f%%" \
    $total_cells $over $planned_cells $tolerance_percent]
  set status 1
} else {
  puts [format "%d routed cells, %+.1f%% against the planned %d, within %.0f%%" \
    $total_cells $over $planned_cells $tolerance_percent]
}

foreach {level counts} [list duckweed_stage $stage duckweed $top] {
  set unloaded [dict get $counts unloaded]
  if {[llength $unloaded]} {
    puts "FAIL $level: [llength $unloaded] cells drive nothing, such as [lrange $unloaded 0 4]"
    set status 1
  }
}

set total_slvt [expr {4 * [dict get $stage slvt] + [dict get $top slvt]}]
set share [expr {100.0 * $total_slvt / $total_cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is above %.0f%%" $share $slvt_limit]
  set status 1
} else {
  puts [format "SLVT share %.1f%% is within %.0f%%" $share $slvt_limit]
}
if {!$status} {
  puts pass
}
exit $status
