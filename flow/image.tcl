# DEF of the placed design, for its picture
# OpenROAD's GUI writes no image without a display here, so KLayout draws it.

source [file dirname [info script]]/common.tcl

read_db $build_dir/6_dpl.odb
write_def $build_dir/6_dpl.def

set channel [open $build_dir/6_dpl.lefs w]
puts $channel [join [concat [list $tech_lef] $cell_lefs [lmap master $memory_masters {memory_lef $master}] \
  [lmap block $blocks {file normalize [block_view $block .lef]}]] "\n"]
close $channel
