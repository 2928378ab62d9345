# Cell and macro boxes of a routed top and its partitions, for the placement picture

file mkdir [file dirname $::env(PICTURE_BOXES)]
set channel [open $::env(PICTURE_BOXES) w]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(PICTURE_DATABASE)
set block [[$top_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc write_box {group name box} {
  puts $::channel [format "%s %s %.3f %.3f %.3f %.3f" $group $name \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

proc logic_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

write_box die [$block getName] [$block getDieArea]

# Partitions
# Each block database is read once, and its cells and memories are drawn in every copy
# at the copy's origin. The top's floorplan places every copy in R0.
set partitions [dict create]
foreach {master_name path} $::env(PICTURE_BLOCK_DATABASES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  dict set partitions $master_name [[$db getChip] getBlock]
}
set copies {}
foreach inst [$block getInsts] {
  if {[dict exists $partitions [[$inst getMaster] getName]]} {
    lappend copies $inst
  }
}
if {![llength $copies]} {
  error "no instance of [dict keys $partitions] in [$block getName]"
}
set copies [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $copies]
set west [[[lindex $copies 0] getBBox] xMin]
set east [[[lindex $copies end] getBBox] xMax]

foreach copy $copies {
  write_box partition [$copy getName] [$copy getBBox]
  if {[$copy getOrient] ne "R0"} {
    error "[$copy getName] stands in [$copy getOrient], and only R0 is drawn"
  }
  lassign [$copy getOrigin] x y
  foreach inst [[dict get $partitions [[$copy getMaster] getName]] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![logic_cell $master]} {
      continue
    }
    set box [$inst getBBox]
    set box [odb::new_Rect [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    write_box [expr {[$master isBlock] ? "macro" : "cell"}] [$copy getName] $box
  }
}

# Top cells by region
# West of the first partition is the ingress region, east of the last the output
# region, and between them the south channel.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$inst ni $copies} {
      write_box macro top [$inst getBBox]
    }
    continue
  }
  if {![logic_cell $master]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle < $west} {
    set region ingress
  } elseif {$middle > $east} {
    set region output
  } else {
    set region channel
  }
  write_box cell $region $box
}
close $channel
