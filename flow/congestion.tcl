# Global route of the placed design, for its congestion only

source [file dirname [info script]]/common.tcl

open_checkpoint 6_dpl

# The router writes no marker file when nothing overflows, so an old one goes first.
set markers $report_dir/congestion_markers.rpt
file delete $markers
tee -file $report_dir/congestion.rpt [list global_route -allow_congestion \
  -congestion_report_file $markers -verbose]

set channel [open $report_dir/congestion.rpt]
set route_log [read $channel]
close $channel
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> total_overflow]} {
  error "no total overflow in $report_dir/congestion.rpt"
}
if {$total_overflow > 0 && ![file exists $markers]} {
  error "overflow $total_overflow but no congestion markers in $markers"
}

# Timing on the global routes
estimate_parasitics -global_routing
report_step congestion_timing

# Overflow by region
# Each marker (one routing cell) counts over a macro, between two macros that share its
# rows (named by their masters and orientations, so MY-R0 is a lane channel of the
# stage's memory row), beside them, or north or south of them. The markers' sum can
# differ a little from the router's total by layer.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [[$inst getMaster] getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc region_of {x low high} {
  set west {}
  set east {}
  set bottom 1e9
  set top -1e9
  foreach macro $::macros {
    lassign $macro master orient x0 y0 x1 y1
    set bottom [expr {min($bottom, $y0)}]
    set top [expr {max($top, $y1)}]
    if {$high <= $y0 || $low >= $y1} {
      continue
    }
    if {$x >= $x0 && $x <= $x1} {
      return "over $master"
    }
    if {$x1 < $x && ($west eq "" || $x1 > [lindex $west 4])} {
      set west $macro
    }
    if {$x0 > $x && ($east eq "" || $x0 < [lindex $east 2])} {
      set east $macro
    }
  }
  if {$west ne "" && $east ne ""} {
    return "between [lindex $west 0] [lindex $west 1]-[lindex $east 0] [lindex $east 1]"
  }
  if {$east ne ""} {
    return "west of the macros"
  }
  if {$west ne ""} {
    return "east of the macros"
  }
  return [expr {$low >= $top ? "north of the macros" : "south of the macros"}]
}

set overflow [dict create]
set channel [open [expr {[file exists $markers] ? $markers : "/dev/null"}]]
while {[gets $channel line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    continue
  }
  if {[regexp {overflow:(\d+)} $line -> amount]} {
    continue
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set region [region_of [expr {($x0 + $x1) / 2}] $y0 $y1]
    dict update overflow $region counts {
      dict incr counts $direction $amount
    }
  }
}
close $channel

set channel [open $report_dir/congestion_regions.rpt w]
puts $channel [format "%-58s %10s %10s" region horizontal vertical]
set totals [dict create Horizontal 0 Vertical 0]
foreach region [lsort [dict keys $overflow]] {
  set counts [dict get $overflow $region]
  set line [list $region]
  foreach direction {Horizontal Vertical} {
    set amount [expr {[dict exists $counts $direction] ? [dict get $counts $direction] : 0}]
    dict incr totals $direction $amount
    lappend line $amount
  }
  puts $channel [format "%-58s %10d %10d" {*}$line]
}
puts $channel [format "%-58s %10d %10d" "total of the markers" [dict get $totals Horizontal] [dict get $totals Vertical]]
puts $channel [format "%-58s %21d" "total of the router's layers" $total_overflow]
close $channel
puts [exec cat $report_dir/congestion_regions.rpt]
