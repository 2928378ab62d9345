# Parasitics of the routed database, for the timing ECO

source [file dirname [info script]]/route_common.tcl

# Extraction changes the database's wires, and the router then took every net for
# unrouted, so it runs in a session of its own and writes only the SPEF.
set source $::env(EXTRACT_SOURCE)
open_routed_checkpoint $source
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$source.spef

# Netlist for flat timing of a top before its first ECO round
write_verilog $build_dir/$source.v
