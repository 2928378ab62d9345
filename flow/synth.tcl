yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Libraries as black boxes for the RTL's cell and memory instances
set slow_libraries [cell_liberty_files SS]
foreach lib $slow_libraries {
  read_liberty -lib $lib
}
foreach master $memory_masters {
  read_liberty -lib [memory_liberty $master]
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --compat vcs -j $::env(THREADS)]
foreach module [concat $memory_masters $::env(BLACKBOX_MODULES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Memories as registers
# An array that the RTL shifts or resets whole is inferred as a memory, and synthesis
# would widen it to one word whose flops no longer carry the RTL's names. Mapping it to
# registers first keeps a flop for each bit under the RTL's name, so that sign-off pairs
# them with the RTL by name.
yosys proc
memory_collect
memory_map

# Generic synthesis
# -noabc keeps the adders' structure for the delay-oriented mapping below.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt_clean -purge

# Register names
# Flops are named after the register bit they hold, so that equivalence and scan find them.
splitnets
yosys rename -wire
opt -purge

# Register polarity
# A register stored inverted gives its true value on QN, so along a pipeline every other
# register is stored inverted and no inverter stays between them. Such a flop is named
# with the suffix _inverted (x[3]_inverted$_DFF_P_), so that sign-off pairs it with the
# RTL's register by function and not by name. Registers that other files read at the
# flop's output or by name keep their polarity: test_mode and mbist_enable (the SDCs'
# case analysis), the TAP on tck, the MBIST controller, the synchronisers, the stage's
# reset register, the registers before a clock gate's enable, and the sources of the
# clock-domain crossings that the sign-off configuration names.
if {$::env(REGISTER_POLARITY)} {
  plugin -i $out_dir/register_polarity.so
  select -set fixed_registers {c:*test_mode$*} {c:*mbist_enable$*} w:tck {%co:+[C]} \
    a:src=*duckweed_mbist_controller.sv* a:src=*duckweed_synchronizer.sv* {c:*reset_n$*} \
    t:ICG* {%ci:+[ENA]} %cie* {%ci:+[Q]}
  select -set crossing_registers {c:core_acknowledge$*} {c:core_ready$*} {c:fabric_request$*} \
    {c:runbist_request$*} {c:request_write$*} {c:request_write_data*} {c:request_address*} \
    {c:response_error$*} {c:response_read_data*} {c:mbist_status*}
  yosys register_polarity -list $out_dir/inverted_registers.txt t:*DFF* @fixed_registers %d @crossing_registers %d
}

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Logic
set constraint_file $out_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_channel "set_load 3.898"
close $constraint_channel

set liberty_args {}
foreach lib $slow_libraries {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib [concat $slow_libraries [lmap m $memory_masters {memory_liberty $m}]] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

set cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set summary [open $report_dir/synth_cells.txt w]
puts $summary "level $top"
puts $summary "standard_cells $cells"
foreach tag $vt_tags name $vt_names {
  set list [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$tag]]
  set count [expr {$list eq "" ? 0 : [llength [split $list "\n"]]}]
  puts $summary [format "%s %d %.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
foreach master [concat $memory_masters $::env(BLACKBOX_MODULES)] {
  set list [string trim [tee -q -s result.string select -list t:$master]]
  set count [expr {$list eq "" ? 0 : [llength [split $list "\n"]]}]
  puts $summary "$master $count"
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.new.v

# A hardened block's instances drop the parameters that the front end gives its black
# box (its local constants), since the block's own netlist takes none.
set channel [open $out_dir/1_synth.new.v]
set netlist [read $channel]
close $channel
foreach module $::env(BLACKBOX_MODULES) {
  regsub -all -lineanchor "^(\\s*$module) #\\((?:\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\)" $netlist {\1} netlist
}
set channel [open $out_dir/1_synth.new.v w]
puts -nonewline $channel $netlist
close $channel
