# Stage partition power grid on M1 to M6, with its supply pins on the M6 straps

source [file dirname [info script]]/common.tcl

open_checkpoint 2_floorplan
connect_supply

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, vertical M5 straps, horizontal M6 straps. The M6 straps are the
# block's supply pins, which the top reaches from M7.
define_pdn_grid -name stage -voltage_domains CORE -pins M6
add_pdn_stripe -grid stage -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M5 {*}$strap_m5_stage_edge
add_pdn_stripe -grid stage -layer M5 {*}$strap_m5_stage_west
add_pdn_stripe -grid stage -layer M5 {*}$strap_m5_stage

# The last pair's VDD strap stands partly north of the core, on the pitch, so that the
# north-west input buffers are not 5 um of M5 from their nearest VDD pin.
add_pdn_stripe -grid stage -layer M6 {*}$strap_m6 -allow_out_of_core

add_pdn_connect -grid stage -layers {M1 M2}

# Stacks from the rails to the M5 straps are held to two cuts a level. A stack as wide
# as the strap blocks five M3 tracks at every rail, and the global route overflowed.
add_pdn_connect -grid stage -layers {M2 M5} -max_columns 2
add_pdn_connect -grid stage -layers {M5 M6}

# Memories
# Their supply pins are M4 bars across the macro, reached from wide M5 straps that join
# the M6 straps. The IR analysis draws a macro's current from the middle of each bar, so
# one strap of each rail runs just beside the macro's centre line.
set memory_master [[lindex [instances_of fakeregfile_128x64] 0] getMaster]
set memory_pair [expr {[dict get $strap_m5_stage_memory -width] + [dict get $strap_m5_stage_memory -spacing]}]
set memory_offset [expr {fmod([microns [$memory_master getWidth]] / 2 - $memory_pair / 2, [dict get $strap_m5_stage_memory -pitch])}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 {*}$strap_m5_stage_memory -offset [format %.3f $memory_offset]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Every memory's supply pins must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}

report_step 3_pdn
save_checkpoint 3_pdn
