# Scan checks of one level, on the chains traced from its database

set chain_map_procedures_only 1
source [file dirname [info script]]/chain_map.tcl

set chain_target 32
set balance_limit 1.05
set scan_clocks {clk_core clk_fabric}
set scan_enable scan_en
set first_stage_pattern {*synchronizer.first_stage*}

set misses {}
proc miss {rule text} {
  lappend ::misses [list $rule $text]
}

proc leaf {name} {
  return [lindex [split $name /] end]
}

proc check {} {
  global chain_target balance_limit scan_clocks scan_enable first_stage_pattern

  # SCAN_DB, and at a top SCAN_BLOCK_MAPS, as for chain_map.tcl
  if {![info exists ::env(SCAN_DB)] || ![file readable $::env(SCAN_DB)]} {
    error "SCAN_DB not set or not readable"
  }
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
  set maps [block_maps]

  # Chain count
  set chains [scan_chain_count]
  set outputs 0
  while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} {
    incr outputs
  }
  set traces {}
  set all_traces {}
  set complete 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set trace [trace_chain $chain $maps]
    lappend all_traces $chain $trace
    foreach text [dict get $trace misses] {
      miss count $text
    }
    if {![llength [dict get $trace misses]]} {
      incr complete
      lappend traces $chain $trace
    }
  }
  if {$chains != $chain_target || $outputs != $chain_target || $complete != $chain_target} {
    miss count "$complete complete chains, $chains scan_in and $outputs scan_out ports, target $chain_target"
  }

  # Balance of whole chains
  set entries_of [dict create]
  set lengths {}
  foreach {chain trace} $traces {
    set entries [chain_entries $trace $maps]
    dict set entries_of $chain $entries
    lappend lengths $chain [llength [lsearch -all -index 0 -exact $entries flop]]
  }
  set mean 0.0
  set longest 0
  if {[llength $lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / [dict size $lengths]}]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    foreach {chain length} $lengths {
      if {$length > $balance_limit * $mean} {
        miss balance [format "chain %d: %d flops, %.1f%% above the mean of %.1f" $chain $length \
          [expr {100.0 * ($length - $mean) / $mean}] $mean]
      }
    }
  } else {
    miss balance "no complete chain to measure"
  }

  # Coverage
  # The traced part of a broken chain counts, so that a break is reported once.
  set on_chain [dict create]
  foreach {chain trace} $all_traces {
    foreach element [dict get $trace elements] {
      if {[lindex $element 0] eq "flop"} {
        dict set on_chain [lindex $element 1] $chain
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {scan_flop flop}} {
      continue
    }
    incr flops
    set name [$inst getName]
    set clock [clock_of $inst]
    set root [string trimleft $clock ~]
    if {$clock eq "?"} {
      miss coverage "clock of $name traces to no port"
    } elseif {$root in $scan_clocks} {
      if {$kind eq "flop"} {
        miss coverage "$name ($clock) is not a scan flop"
      } elseif {![dict exists $on_chain $name]} {
        miss coverage "$name ($clock) is on no chain"
      }
    } elseif {$kind eq "scan_flop"} {
      set si [[$inst findITerm SI] getNet]
      set se [root_port [[$inst findITerm SE] getNet]]
      if {[lindex $se 0] eq $scan_enable && $si ne [[$inst findITerm D] getNet]} {
        miss off_chain "$name ($clock) is off the chains but shifts while $scan_enable is high"
      }
    }
  }
  foreach {chain trace} $all_traces {
    foreach element [dict get $trace elements] {
      lassign $element kind name master clock
      if {$kind ne "block" && [string trimleft $clock ~] ni $scan_clocks} {
        miss off_chain "chain $chain holds $name ($clock)"
      }
    }
  }
  dict for {chain entries} $entries_of {
    foreach entry $entries {
      lassign $entry kind master clock polarity name
      if {[string first / $name] >= 0 && [string trimleft $clock ~] ni $scan_clocks} {
        miss off_chain "chain $chain holds $name ($clock)"
      }
    }
  }

  # Synchroniser first stages followed by a flop of their clock
  dict for {chain entries} $entries_of {
    set count [llength $entries]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $entries $k] kind master clock polarity name
      if {$kind ne "flop" || ![string match $first_stage_pattern [leaf $name]]} {
        continue
      }
      set next [lindex $entries [expr {$k + 1}]]
      if {$next eq "" || [lindex $next 0] ne "flop" || [lindex $next 2] ne $clock} {
        set after [expr {$next eq "" ? "scan_out\[$chain\]" : [lindex $next 4]}]
        miss synchroniser "chain $chain ends on the first stage $name, followed by $after"
      }
    }
  }

  # Lockup latches at clock changes
  dict for {chain entries} $entries_of {
    set launching ""
    set launching_name ""
    set latched ""
    foreach entry $entries {
      lassign $entry kind master clock polarity name
      if {$kind eq "latch"} {
        if {![string match DLL* $master]} {
          miss lockup "chain $chain: $name ($master) is not a negative-level latch"
        }
        if {$launching ne "" && $clock ne $launching} {
          miss lockup "chain $chain: $name runs on $clock after $launching_name ($launching)"
        }
        set latched $clock
        continue
      }
      if {$launching ne "" && $clock ne $launching && $latched eq ""} {
        miss lockup "chain $chain: no lockup latch between $launching_name ($launching) and $name ($clock)"
      }
      set launching $clock
      set launching_name $name
      set latched ""
    }
  }

  # Lockup latches at partition exits
  foreach {chain trace} $traces {
    set elements [dict get $trace elements]
    set previous ""
    foreach element $elements {
      lassign $element kind name master index
      if {$kind eq "block"} {
        if {$previous ne "" && [lindex $previous 0] ni {latch block}} {
          miss lockup "chain $chain: no lockup latch between [lindex $previous 1] and $name"
        }
        set last [lindex [dict get $maps $master $index entries] end]
        if {[lindex $last 1] ne "latch"} {
          miss lockup "chain $chain: segment $index of $name ($master) ends on [lindex $last 5], not on a lockup latch"
        }
      }
      set previous $element
    }
    if {$previous ne "" && [lindex $previous 0] ni {latch block}} {
      miss lockup "chain $chain: no lockup latch between [lindex $previous 1] and scan_out\[$chain\]"
    }
  }

  # Scan enable
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ni {scan_flop clock_gate}} {
      continue
    }
    set name [$inst getName]
    if {[cell_kind [$inst getMaster]] eq "scan_flop" && ![dict exists $on_chain $name]} {
      continue
    }
    set root [root_port [[$inst findITerm SE] getNet]]
    if {$root ne [list $scan_enable 0]} {
      if {$root eq ""} {
        set source "no port"
      } else {
        set source "[lindex $root 0][expr {[lindex $root 1] ? ", inverted" : ""}]"
      }
      miss scan_enable "$name: SE comes from $source, not from $scan_enable"
    }
  }

  set latches 0
  dict for {chain entries} $entries_of {
    incr latches [llength [lsearch -all -index 0 -exact $entries latch]]
  }
  return [format "%s: %d chains, %d flops at this level, %d in all chains, longest %d, mean %.1f (%+.2f%%), %d lockup latches" \
    [$block getName] $complete $flops [tcl::mathop::+ 0 {*}[dict values $lengths]] $longest $mean \
    [expr {$mean > 0 ? 100.0 * ($longest - $mean) / $mean : 0.0}] $latches]
}

# One line per miss, and exit status 1 for any miss or failure to run
if {[catch {check} summary]} {
  puts "FAIL run: $summary"
  exit 1
}
set shown [dict create]
foreach entry $misses {
  lassign $entry rule text
  dict incr shown $rule
  if {[dict get $shown $rule] <= 20} {
    puts "FAIL $rule: $text"
  }
}
dict for {rule count} $shown {
  if {$count > 20} {
    puts "FAIL $rule: [expr {$count - 20}] more like the above"
  }
}
puts "check_scan $summary"
if {[llength $misses]} {
  puts "check_scan: [llength $misses] misses"
  exit 1
}
puts "check_scan: pass"
exit 0
