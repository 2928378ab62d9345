# Usage: openroad -exit -no_init scripts/count_cells.tcl (STAGE_DATABASE and TOP_DATABASE override the paths)

set planned_cells 95000
set slvt_limit 35.0

set paths [dict create \
  duckweed_stage build/duckweed_stage/6_dpl.odb \
  duckweed build/duckweed/6_dpl.odb]
if {[info exists ::env(STAGE_DATABASE)]} {
  dict set paths duckweed_stage $::env(STAGE_DATABASE)
}
if {[info exists ::env(TOP_DATABASE)]} {
  dict set paths duckweed $::env(TOP_DATABASE)
}

# Placed cells of one level, leaving out macros, hardened blocks, taps and fill
proc count_level {level path} {
  if {![file readable $path]} {
    error "$level: placed database $path is not readable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  set cells 0
  set slvt 0
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [dict create cells $cells slvt $slvt blocks $blocks]
}

set stage [count_level duckweed_stage [dict get $paths duckweed_stage]]
set top [count_level duckweed [dict get $paths duckweed]]
set copies 0
if {[dict exists $top blocks duckweed_stage]} {
  set copies [dict get $top blocks duckweed_stage]
}
if {!$copies} {
  error "the top holds no duckweed_stage"
}

# Report
set total_cells [expr {$copies * [dict get $stage cells] + [dict get $top cells]}]
set total_slvt [expr {$copies * [dict get $stage slvt] + [dict get $top slvt]}]
set line "%-22s %8s %8s %7s"
puts [format $line level cells SLVT share]
foreach {name counts} [list duckweed_stage $stage "duckweed (own)" $top] {
  set cells [dict get $counts cells]
  set slvt [dict get $counts slvt]
  puts [format $line $name $cells $slvt [format "%.1f%%" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]]
}
set share [expr {100.0 * $total_slvt / $total_cells}]
puts [format $line "total ($copies stages)" $total_cells $total_slvt [format "%.1f%%" $share]]
puts [format "planned %d cells, placed %d (%+.1f%%)" $planned_cells $total_cells \
  [expr {100.0 * ($total_cells - $planned_cells) / $planned_cells}]]

if {$share > $slvt_limit} {
  puts [format "SLVT share %.1f%% is above %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "SLVT share %.1f%% is within %.0f%%" $share $slvt_limit]
