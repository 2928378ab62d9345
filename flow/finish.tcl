# Fill, final checks, the final database and netlist, extraction and the routed reports

source [file dirname [info script]]/route_common.tcl

open_routed_checkpoint 9_eco3
set block [ord::get_db_block]

# Fill
# Filler cells only: decap cells have M1 shapes, which can break spacing to the
# wires once routing is done. Each threshold flavour's implant needs its own filler.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose -report_file_name $report_dir/final_placement.rpt

# Memory vias
# pdngen draws the M4 of each via onto a memory bar as the whole crossing of strap and
# bar, 96 nm tall and at most as wide as the strap. The top reads the stage's GDS
# without the memories' bars, and there the deck's M4.W.3 forbids such a piece, and
# those at the bars' pin ends stand 36 nm from the signal wires. Each is redrawn with
# its M4 cut back to the row of cuts and 11 nm beyond its ends, as in the kit's VIA45.
# This is done on the routed layout, not in the grid step. Drawn there, it changed the
# global placement, and the stage's detailed routing still had 485 markers at its ninth
# iteration. The cut-back pieces lie inside the ones that the router saw.
set memory_boxes [lmap inst [instances_of fakeregfile_128x64] {$inst getBBox}]
set enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set trimmed_vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set inside 0
      foreach box $memory_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }

      set name [$via getName]
      if {![dict exists $trimmed_vias $name]} {
        set trimmed [odb::dbVia_create $block ${name}_row]
        set cuts [lmap box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "V4"} continue
          set box
        }]
        set row_left [expr {[tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]] - $enclosure}]
        set row_right [expr {[tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]] + $enclosure}]
        set row_bottom [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]
        set row_top [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] eq "M4"} {
            odb::dbBox_create $trimmed $layer $row_left $row_bottom $row_right $row_top
          } else {
            odb::dbBox_create $trimmed $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        dict set trimmed_vias $name $trimmed
      }
      odb::dbSBox_create $swire [dict get $trimmed_vias $name] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
    }
  }
}

# Vias in slivers
# Where a macro grid's strap ends a few nanometres into a crossing strap, pdngen still
# joins the two, with a via whose cuts overhang its own metal: the job memory's M7
# straps end 28 nm into the VSS M8 strap above it, and each V7 cut is 32 nm tall, which
# breaks the deck's V7.AUX.1. No cut fits in such a sliver. A via whose cut lies outside
# its own metal and outside every strap of its net on that layer is removed. Its straps
# keep their other vias, and check_power_grid below still sees every strap joined.
proc box_inside {inner outer} {
  expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] &&
        [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

proc box_covered {box boxes} {
  foreach outer $boxes {
    if {[box_inside $box $outer]} {
      return 1
    }
  }
  return 0
}

# Cuts that a via's own metal leaves bare, by layer, once for each via
proc bare_cuts {via} {
  set metal [dict create]
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] eq "CUT"} {
      lappend cuts $rect
    } else {
      dict lappend metal [$layer getName] $rect
    }
  }
  set bare {}
  dict for {layer boxes} $metal {
    foreach cut $cuts {
      if {![box_covered $cut $boxes]} {
        lappend bare $layer $cut
      }
    }
  }
  return $bare
}

set sliver_vias 0
foreach net {VDD VSS} {
  set swires [[$block findNet $net] getSWires]
  set straps [dict create]
  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict lappend straps [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set name [$via getName]
      if {![info exists bare($name)]} {
        set bare($name) [bare_cuts $via]
      }
      if {![llength $bare($name)]} {
        continue
      }

      lassign [$sbox getViaXY] x y
      set overhang 0
      foreach {layer cut} $bare($name) {
        lassign $cut x0 y0 x1 y1
        set placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        if {![dict exists $straps $layer] || ![box_covered $placed [dict get $straps $layer]]} {
          set overhang 1
        }
      }
      if {$overhang} {
        puts [format "Removed %s on %s at (%.3f, %.3f)" $name $net \
          [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        odb::dbSBox_destroy $sbox
        incr sliver_vias
      }
    }
  }
}
puts "Removed $sliver_vias vias whose cuts overhang their straps"

connect_supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_$net.rpt
}
check_antennas -report_file $report_dir/final_antenna.rpt

# Final views
# The database and the DEF are written before extraction, which drops the router's
# patches. Cells without a timing view (taps and fill) stay out of the netlist.
save_checkpoint final
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# LEF list for the picture and the GDS
set channel [open $build_dir/final.lefs w]
puts $channel [join [concat [list $tech_lef] $cell_lefs [lmap master $memory_masters {memory_lef $master}] \
  [lmap block $blocks {file normalize [block_view $block .lef]}]] "\n"]
close $channel

# Extraction
# ASAP7 has one set of extraction rules; both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $build_dir/final.spef
}

# The SDC is read again on the parasitics, as in the ECO and the timing step. Read only
# when the session opened, without them, it counted the port budgets from a register
# chosen on bare wires, and the summary read setup 17 ps worse than sign-off at the top.
# With SS and FF loaded, one register serves both corners, so at the stage the summary
# still reads setup on the scan inputs 7 ps worse than sign-off; the timing step times
# each corner alone.
read_constraints_after_tree

check_constraints final
report_routed_step final
tee -quiet -append -file $report_dir/final.rpt report_design_area
tee -quiet -file $report_dir/final_wire_length.rpt {report_wire_length -detailed_route -summary}
