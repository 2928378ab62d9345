# Slew at every clock tree pin against the tightest limit of the SDC and the Liberty, one mode and corner a session

set flat_timing_procedures_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set shown_limit 20

# SDC limits
# The installed OpenSTA checks a propagated clock pin against the -data_path limit and
# skips ideal ones, so report_check_types never applies a -clock_path limit. The limits
# are therefore read back from write_sdc, as the timer holds them, and applied here. A
# line that is not understood stops the check.
proc sdc_limits {work} {
  set path [file join $work constraints.[pid].sdc]
  write_sdc -digits 4 $path
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $path
  set limits [dict create design {} clock {}]
  foreach line $lines {
    if {![string match set_max_transition* $line]} {
      continue
    }
    if {[regexp {^set_max_transition\s+(?:-(?:rise|fall)\s+)?([0-9.eE+-]+)\s+\[current_design\]$} $line -> value]} {
      dict set limits design [min_limit [dict get $limits design] $value]
    } elseif {[regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]$} $line -> value names]} {
      foreach name $names {
        dict set limits clock $name [min_limit [expr {[dict exists $limits clock $name] ? [dict get $limits clock $name] : ""}] $value]
      }
    } elseif {[regexp {^set_max_transition\s+(?:-data_path\s+)?(?:-(?:rise|fall)\s+)?[0-9.eE+-]+\s+\[(?:get_clocks|get_ports)\s} $line]} {
      # Data and port limits hold off the clock tree
      continue
    } else {
      error "set_max_transition not understood: $line"
    }
  }
  return $limits
}

proc min_limit {old new} {
  return [expr {$old eq "" ? $new : min($old, $new)}]
}

# Liberty limits
# OpenSTA gives no access to max_transition, so it is read from the files: a pin's own
# value, else the library's default_max_transition, which applies to outputs only.
proc liberty_limits {masters} {
  set by_file [dict create]
  foreach master $masters {
    set library [get_property [lindex [get_lib_cells */$master] 0] library]
    dict lappend by_file [get_property $library filename] $master
  }
  set limits [dict create]
  dict for {path cells} $by_file {
    set channel [expr {[string match *.gz $path] ? [open "|gzip -dc $path"] : [open $path]}]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      error "no time unit in $path"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set default ""
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text -> value]} {
      set default [expr {$value * $scale}]
    }
    foreach cell $cells {
      if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
        error "cell $cell not found in $path"
      }
      set start [lindex $found 0]
      set body [string range $text $start end]
      if {[regexp -indices -start 1 {\mcell\s*\(} $body next]} {
        set body [string range $body 0 [expr {[lindex $next 0] - 1}]]
      }
      set pins [dict create]
      set starts [regexp -all -indices -inline {\m(?:pin|bus)\s*\(\s*"?[^)"]+"?\s*\)} $body]
      lappend starts [list [string length $body] [string length $body]]
      for {set k 0} {$k + 1 < [llength $starts]} {incr k} {
        set from [lindex $starts $k 0]
        set to [lindex $starts [expr {$k + 1}] 0]
        set group [string range $body $from [expr {$to - 1}]]
        regexp {^(?:pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)} $group -> pin
        if {[regexp {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $group -> value]} {
          dict set pins $pin [expr {$value * $scale}]
        }
      }
      dict set limits $cell [dict create pins $pins default $default]
    }
  }
  return $limits
}

proc pin_kind {pin master} {
  if {[get_property $pin is_register_clock]} {
    return [expr {[string match fake* $master] ? "macro clock" : "register clock"}]
  }
  switch -glob $master {
    ICG* {return "clock gate"}
    BUF* - HB* - INV* - CKINV* {return "buffer"}
    fake* {return "macro clock"}
    default {return "other"}
  }
}

# Limit of one pin: the tightest of the SDC's design and clock_path limits and the
# Liberty's, with the source of the one that binds
proc pin_limit {pin master sdc liberty} {
  set candidates {}
  if {[dict get $sdc design] ne ""} {
    lappend candidates [list [dict get $sdc design] "SDC set_max_transition on the design"]
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $sdc clock $name]} {
      lappend candidates [list [dict get $sdc clock $name] "SDC set_max_transition -clock_path on $name"]
    }
  }
  set port [get_property $pin lib_pin_name]
  set cell [dict get $liberty $master]
  if {[dict exists $cell pins $port]} {
    lappend candidates [list [dict get $cell pins $port] "Liberty max_transition of the pin"]
  } elseif {[get_property $pin direction] eq "output" && [dict get $cell default] ne ""} {
    lappend candidates [list [dict get $cell default] "Liberty default_max_transition of the output's library"]
  }
  if {![llength $candidates]} {
    return {}
  }
  return [lindex [lsort -real -index 0 $candidates] 0]
}

proc check_session {} {
  set settings [session_settings]
  load_session $settings

  # A clock slew means the tree's own, so every clock is propagated here.
  set_propagated_clock [all_clocks]

  # Clock tree pins
  set tree {}
  set masters [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    lappend tree [list $pin $master]
    dict set masters $master 1
  }
  if {![llength $tree]} {
    error "no clock tree pin found"
  }

  set sdc [sdc_limits [dict get $settings work]]
  set liberty [liberty_limits [dict keys $masters]]
  set kinds [dict create]
  set over {}
  set unlimited [dict create]
  set source_pins [dict create]
  set source_values [dict create]
  set kind_worst [dict create]
  set worst {}
  foreach entry $tree {
    lassign $entry pin master
    set slew [get_property $pin slew_max]
    set kind [pin_kind $pin $master]
    dict incr kinds $kind
    if {![dict exists $kind_worst $kind] || $slew > [dict get $kind_worst $kind]} {
      dict set kind_worst $kind $slew
    }
    set limit [pin_limit $pin $master $sdc $liberty]
    if {![llength $limit]} {
      dict incr unlimited "$master/[get_property $pin lib_pin_name]"
      continue
    }
    lassign $limit value source
    dict incr source_pins $source
    dict set source_values $source $value 1
    set margin [expr {$value - $slew}]
    set item [list $margin [get_full_name $pin] $slew $value $source $kind]
    if {![llength $worst] || $margin < [lindex $worst 0]} {
      set worst $item
    }
    if {$slew > $value} {
      lappend over $item
    }
  }
  if {![llength $worst]} {
    error "no clock tree pin has a limit in the SDC or the Liberty"
  }
  return [list $settings [llength $tree] $kinds $kind_worst $worst [lsort -real -index 0 $over] $unlimited \
    $source_pins $source_values $sdc]
}

if {[catch {check_session} result]} {
  puts "FAIL clock_slew: $result"
  exit 1
}
lassign $result settings count kinds kind_worst worst over unlimited source_pins source_values sdc
set name "[dict get $settings level] [dict get $settings mode] [dict get $settings corner]"
puts "clock_slew [inputs_line $settings]; slews measured with clocks propagated"

# Limits used
set sdc_words {}
if {[dict get $sdc design] ne ""} {
  lappend sdc_words "[dict get $sdc design] ps on the design"
}
dict for {clock value} [dict get $sdc clock] {
  lappend sdc_words "$value ps -clock_path on $clock"
}
puts "clock_slew $name: SDC limits: [expr {[llength $sdc_words] ? [join $sdc_words {, }] : {none set}}]"
dict for {source pins} $source_pins {
  set values [lsort -real [dict keys [dict get $source_values $source]]]
  puts "clock_slew $name: limit [join $values {, }] ps from $source at $pins pins"
}
dict for {pin pins} $unlimited {
  puts "clock_slew $name: no limit in the SDC or the Liberty at $pins $pin pins"
}

set breakdown [join [lmap {kind pins} $kinds {
  format "%d %s, worst %.1f ps" $pins $kind [dict get $kind_worst $kind]
}] "; "]
lassign $worst margin pin slew limit source
puts [format "clock_slew %s: %d clock tree pins (%s); worst %.1f ps at %s against %.1f ps; %d over" \
  $name $count $breakdown $slew $pin $limit [llength $over]]
foreach item [lrange $over 0 [expr {$shown_limit - 1}]] {
  lassign $item margin pin slew limit source kind
  puts [format "FAIL clock_slew %s: %s (%s) %.1f ps over %.1f ps, %s" $name $pin $kind $slew $limit $source]
}
if {[llength $over] > $shown_limit} {
  puts "FAIL clock_slew $name: [expr {[llength $over] - $shown_limit}] more pins over their limit"
}
if {[llength $over]} {
  exit 1
}
puts "clock_slew $name: pass"
exit 0
