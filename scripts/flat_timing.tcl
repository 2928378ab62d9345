# Flat timing of one mode at one corner, with the stages' own netlists linked into the top

set stage_master duckweed_stage
set stage_instances {u_stage0 u_stage1 u_stage2 u_stage3}
set level_modes {duckweed {func shift capture mbist tap} duckweed_stage {func shift capture mbist}}
set corners {SS FF}
set physical_only {TAPCELL_* FILLER* DECAP*}
set flat_timing_dir [file dirname [info script]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$what $path is not readable"
  }
  return $path
}

# Settings
# LEVEL duckweed times the top with the stages linked in; duckweed_stage times the stage
# alone. The SPEFs are given for both levels or for neither.
proc session_settings {} {
  set level [optional_setting LEVEL duckweed]
  if {![dict exists $::level_modes $level]} {
    error "LEVEL $level is neither duckweed nor duckweed_stage"
  }
  set mode [setting MODE]
  if {$mode ni [dict get $::level_modes $level]} {
    error "MODE $mode is not one of [dict get $::level_modes $level]"
  }
  set corner [string toupper [setting CORNER]]
  if {$corner ni $::corners} {
    error "CORNER $corner is not one of $::corners"
  }
  set settings [dict create level $level mode $mode corner $corner \
    sdc [readable [optional_setting SDC_FILE sdc/$level.$mode.sdc] SDC] \
    stage_netlist [readable [setting STAGE_NETLIST] "stage netlist"] \
    top_netlist "" top_spef "" stage_spef "" \
    work [optional_setting WORK_DIR build/checks2/timing]]
  set levels [expr {$level eq "duckweed" ? {top stage} : {stage}}]
  if {$level eq "duckweed"} {
    dict set settings top_netlist [readable [setting TOP_NETLIST] "top netlist"]
  }
  set given 0
  foreach part $levels {
    set name [string toupper $part]_SPEF
    if {[optional_setting $name ""] ne ""} {
      dict set settings ${part}_spef [readable [setting $name] SPEF]
      incr given
    }
  }
  if {$given && $given != [llength $levels]} {
    error "give a SPEF for every level ([join [lmap part $levels {string cat [string toupper $part] _SPEF}] {, }]) or for none"
  }
  dict set settings parasitics [expr {$given > 0}]

  # Clocks are propagated once the tree is built, which the final views' SPEF stands for
  set clocks [optional_setting CLOCKS [expr {$given ? "propagated" : "ideal"}]]
  if {$clocks ni {propagated ideal}} {
    error "CLOCKS $clocks is neither propagated nor ideal"
  }
  dict set settings clocks $clocks
  file mkdir [dict get $settings work]
  return $settings
}

proc inputs_line {settings} {
  set netlists [dict get $settings stage_netlist]
  if {[dict get $settings top_netlist] ne ""} {
    set netlists "[dict get $settings top_netlist] with $netlists"
  }
  if {[dict get $settings parasitics]} {
    set parasitics "SPEF [join [concat [dict get $settings top_spef] [dict get $settings stage_spef]] { and }]"
  } else {
    set parasitics "no SPEF read, wires not annotated"
  }
  return "netlists $netlists; $parasitics; clocks [dict get $settings clocks]; SDC [dict get $settings sdc]"
}

# Messages of one command
# Any warning or error fails the session, so that a name that matches nothing or a
# parasitic that lands nowhere cannot pass silently.
proc strictly {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  set problems [regexp -all -line -inline {^.*(?:Warning|Error|WARNING|ERROR).*$} $log]
  if {$status || [llength $problems]} {
    puts [join [lrange [expr {[llength $problems] ? $problems : [split $log \n]}] 0 19] \n]
    error "$what: [llength $problems] warnings or errors[expr {$status ? ". $message" : ""}]"
  }
  return $log
}

# Clock gate Liberty for scan shift
# With scan_en held high, OpenSTA takes the ICG's conditional falling arc and drops its
# default arc, so no rising edge passes and every gated flop is unconstrained. The copy
# leaves out the conditional arcs of the ICG cells and keeps the default one.
proc mended_liberty {path work} {
  set mended_path [file join $work liberty [file rootname [file tail $path]].mended.lib]
  if {[file exists $mended_path] && [file mtime $mended_path] >= [file mtime $path]} {
    return $mended_path
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pieces {}
  set position 0
  set mended 0
  foreach match [regexp -all -indices -inline {timing \(\) \{} $text] {
    set start [lindex $match 0]
    set depth 0
    for {set end [lindex $match 1]} {$end < [string length $text]} {incr end} {
      set character [string index $text $end]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    set group [string range $text $start $end]
    regexp -start [string last "cell (" $text $start] {cell \(([^)]+)\)} $text -> cell
    if {[string match ICG* $cell] && [string match "*when :*" $group] &&
        [regexp {timing_type : combinational_(fall|rise)} $group]} {
      lappend pieces [string range $text $position [expr {$start - 1}]]
      set position [expr {$end + 1}]
      incr mended
    }
  }
  if {!$mended} {
    error "no conditional clock gate arc found in $path"
  }
  lappend pieces [string range $text $position end]
  file mkdir [file dirname $mended_path]
  set partial $mended_path.[pid]
  set channel [open $partial w]
  puts -nonewline $channel [join $pieces ""]
  close $channel
  file rename -force $partial $mended_path
  return $mended_path
}

# Libraries of one corner, with the blocks' own netlists in place of their views
# The kit's Liberty puts timing groups on some output pins, and its FF release of the RVT
# SIMPLE library groups some arcs differently from the SS one. Both warnings are known
# and harmless, so they alone are silenced.
proc read_libraries {settings} {
  suppress_msg 1212 1111
  uplevel #0 [list source [file join $::flat_timing_dir .. flow platform.tcl]]
  set files {}
  foreach path [cell_liberty_files [dict get $settings corner]] {
    if {[dict get $settings mode] eq "shift" && [string match *_SEQ_* [file tail $path]]} {
      set path [mended_liberty $path [dict get $settings work]]
    }
    lappend files [readable $path Liberty]
  }
  foreach master $::memory_masters {
    lappend files [readable [memory_liberty $master] Liberty]
  }
  foreach path $files {
    strictly "Liberty $path" {read_liberty $path}
  }
  return $files
}

proc read_netlists {settings} {
  set level [dict get $settings level]
  if {$level eq "duckweed"} {
    read_verilog [dict get $settings top_netlist]
  }
  read_verilog [dict get $settings stage_netlist]
  link_design $level

  # Stage copies
  if {$level eq "duckweed"} {
    set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::stage_master" *] {get_full_name $cell}]]
    if {$found ne [lsort $::stage_instances]} {
      error "the top holds [expr {[llength $found] ? $found : {no}}] $::stage_master, not $::stage_instances"
    }
    foreach instance $::stage_instances {
      if {![llength [get_cells -quiet $instance/*]]} {
        error "$instance is empty: the stage's netlist did not link into it"
      }
    }
  }

  # Cells without a timing view
  set unknown [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[llength [get_lib_cells -quiet */$master]]} {
      continue
    }
    set physical 0
    foreach pattern $::physical_only {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr unknown $master
    }
  }
  if {[dict size $unknown]} {
    error "cells without a timing view: $unknown"
  }
}

# Parasitics, each stage copy under its own instance
proc read_parasitics {settings} {
  if {![dict get $settings parasitics]} {
    return
  }
  if {[dict get $settings level] eq "duckweed_stage"} {
    set stage_spef [dict get $settings stage_spef]
    strictly "SPEF $stage_spef" {read_spef $stage_spef}
    return
  }
  set top_spef [dict get $settings top_spef]
  strictly "SPEF $top_spef" {read_spef $top_spef}
  set stage_spef [dict get $settings stage_spef]
  foreach instance $::stage_instances {
    strictly "SPEF $stage_spef at $instance" {read_spef -path $instance $stage_spef}
  }
}

proc load_session {settings} {
  set files [read_libraries $settings]
  read_netlists $settings

  # The SDC measures the mean clock arrival, so the parasitics come first, and they are
  # read once: a second read under -path adds to the first.
  read_parasitics $settings
  set ::clock_tree_built [expr {[dict get $settings clocks] eq "propagated"}]
  if {[dict get $settings level] eq "duckweed"} {
    set ::flat_partitions $::stage_instances
  }
  set sdc [dict get $settings sdc]
  strictly "SDC $sdc" {read_sdc $sdc}
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[dict get $settings parasitics]} {
    check_annotation
  }
  return $files
}

# Every loaded net carries parasitics. A port that drives nothing, such as an ignored
# bus bit, has no net in the SPEF and needs none.
proc check_annotation {} {
  set report [strictly "parasitic annotation" {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $report -> \
      count whole partial_count partial]} {
    puts $report
    error "parasitic annotation report not understood"
  }
  set missing [regexp -all -line -inline {^ \S+$} $partial]
  foreach line [regexp -all -line -inline {^ \S+$} $whole] {
    set name [string trim $line]
    if {[driver_loaded $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics, for example [lrange $missing 0 4]"
  }
}

proc driver_loaded {name} {
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
  if {![llength $pin]} {
    return 1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

if {[info exists flat_timing_procedures_only]} {
  return
}

# Slack of the session
proc time_session {} {
  set settings [session_settings]
  load_session $settings
  set name "[dict get $settings level] [dict get $settings mode] [dict get $settings corner]"
  set stem [file join [dict get $settings work] [join [list [dict get $settings level] [dict get $settings mode] [string tolower [dict get $settings corner]]] .]]

  # Constrained endpoints
  sta::redirect_string_begin
  check_setup -verbose
  set findings [sta::redirect_string_end]
  set channel [open $stem.check_setup.rpt w]
  puts -nonewline $channel $findings
  close $channel
  set unchecked [regexp -all -line -inline {^Warning: .*$} $findings]

  set slacks [dict create]
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || $worst > 1e29} {
      lappend unchecked "no $check path is timed"
      set worst 0.0
    }
    dict set slacks $check [list $worst [total_negative_slack -$side]]
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.$check.rpt
  }
  return [list $name $settings $slacks $unchecked [partition_arrivals $settings]]
}

# Mean clock arrival by partition
# The top's tree is to deliver each stage's clock early by the stage's own insertion
# delay, so that the stages' registers see clk_core when the top's own do.
proc partition_arrivals {settings} {
  if {[dict get $settings level] ne "duckweed" || [dict get $settings clocks] ne "propagated"} {
    return {}
  }
  lassign [::clock_arrival::measure clk_core] name pins means
  set times [dict create]
  dict for {pin corners} $pins {
    set instance [lindex [split [sta::get_full_name $pin] /] 0]
    set part [expr {$instance in $::stage_instances ? $instance : "top"}]
    dict for {corner time} $corners {
      dict lappend times $part $time
    }
  }
  if {![dict exists $times top]} {
    error "no register of the top's own on clk_core"
  }
  set lines {}
  set top_mean [expr {[tcl::mathop::+ {*}[dict get $times top]] / [llength [dict get $times top]]}]
  foreach part [concat top $::stage_instances] {
    if {![dict exists $times $part]} {
      error "no register of $part on clk_core"
    }
    set values [dict get $times $part]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "clk_core arrival %-9s %6d registers, mean %7.1f ps, %+6.1f ps against the top" \
      $part [llength $values] [expr {$mean * 1e12}] [expr {($mean - $top_mean) * 1e12}]]
  }
  return $lines
}

if {[catch {time_session} result]} {
  puts "FAIL flat_timing: $result"
  exit 1
}
lassign $result name settings slacks unchecked arrivals
puts "flat_timing [inputs_line $settings]"
foreach line $arrivals {
  puts "flat_timing $name: $line"
}
lassign [dict get $slacks setup] setup_wns setup_tns
lassign [dict get $slacks hold] hold_wns hold_tns
puts [format "flat_timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $name $setup_wns $setup_tns $hold_wns $hold_tns]
set failed 0
foreach text $unchecked {
  puts "FAIL flat_timing $name: $text"
  set failed 1
}
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns < 0} {
    puts [format "FAIL flat_timing %s: %s slack %.1f ps" $name $check $wns]
    set failed 1
  }
}
if {![dict get $settings parasitics]} {
  puts "flat_timing $name: no SPEF read, so wire delays are left out"
}
if {$failed} {
  exit 1
}
puts "flat_timing $name: pass"
exit 0
