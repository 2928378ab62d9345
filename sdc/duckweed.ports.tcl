# Port budgets, asynchronous inputs and clock crossings of duckweed, for every mode

source /opt/signoff/sdc.tcl

# Port reference
# The port budgets are the top's contract at its ports, so they count from the mean clock
# arrival of the top's own registers. A flat session, which links the partitions'
# netlists, names them in ::flat_partitions, and their registers are left out of the
# mean. Elsewhere the partitions are timing views and hold no registers.
proc port_reference {clock} {
  if {![info exists ::flat_partitions]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own [dict create]
  set times [dict create]
  dict for {pin corners} $pins {
    set instance [lindex [split [sta::get_full_name $pin] /] 0]
    if {$instance in $::flat_partitions} {
      continue
    }
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set own_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set best ""
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    error "port_reference: no register of the top's own on $name is reached upright"
  }
  return [list -clock $name -reference_pin $best]
}

# Registers by name
proc named_registers {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# Every input and output of an interface takes the same budget, from the mean arrival
proc interface_budget {outside ports budget} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# clk_core
set core_outside [port_reference clk_core]
if {$test_clocks} {
  # In test mode the reset synchronisers are bypassed, and the tester drives the resets
  # like any other input.
  interface_budget $core_outside {fresh_* recirc_* out_* pt_* scan_* rst_core_n} 4000
} else {
  interface_budget $core_outside fresh_* 420
  interface_budget $core_outside recirc_* 500
  interface_budget $core_outside out_* 380
  interface_budget $core_outside pt_* 470
}

# clk_fabric
set fabric_outside [port_reference clk_fabric]
if {$test_clocks} {
  interface_budget $fabric_outside {ahb_* rst_fabric_n} 4000
} else {
  interface_budget $fabric_outside ahb_* 900
}

# tck
# TDO changes on the falling edge and the next device samples it on the rising edge, so
# the chip's 9 ns leave half a cycle less 9 ns inside.
set tck_outside [port_reference tck]
interface_budget $tck_outside {tms tdi tdo} 9000

# Asynchronous inputs
# Outside test each reset enters through a two-flop synchroniser. The zero input delay
# only gives the timer a launch, and the bound of one core period replaces it.
if {!$test_clocks} {
  set_input_delay -clock clk_core 0 [get_ports rst_core_n]
  set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
  set_input_delay -clock tck 0 [get_ports trst_n]
  # Asynchronous resets: at most one core period to the first flop, and no hold check
  set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n trst_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n trst_n}]
}

# Outside shift and capture the tester leaves the scan pins idle. They are bounded like
# the resets, because the scan paths exist in every mode.
if {!$test_clocks} {
  set_input_delay -clock clk_core 0 [get_ports scan_in*]
  set_output_delay -clock clk_core 0 [get_ports scan_out*]
  # Idle scan pins: at most one core period, and no hold check
  set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  # Idle scan pins: at most one core period, and no hold check
  set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# Clock crossings
# Every crossing passes a two-flop synchroniser or carries data held stable by one, so it
# is bounded to one core period and has no hold check. clk_core and clk_fabric share
# one waveform in shift and capture and are timed together there.
if {!$test_clocks} {
  # Register access handshake and core_ready, core to fabric
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
  # Register access handshake, fabric to core
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
} else {
  # In capture only one of clk_core and clk_fabric pulses in a cycle (interface
  # specification, Test mode and scan), so no path between them launches and captures on
  # one edge. In shift they meet only through lockup latches, which hold the bit for half
  # a cycle. Their trees differ by some 550 ps at SS, so these hold checks are dropped
  # between registers. The scan inputs keep theirs, since chain 0 begins on clk_fabric
  # flops behind a port that is timed against clk_core.
  set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_fabric]
  set_false_path -hold -from [all_registers -clock clk_fabric] -to [get_clocks clk_core]
}
# RUNBIST request into the core, and MBIST done into the TAP
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Static TAP signals
# test_mode changes at Update-IR and is first used at the first scan clock of the test,
# and the status word is read only after done has been seen through its synchroniser.
# Each therefore has one scan clock period. Where case analysis holds test_mode, the
# bound has no path.
set_max_delay 10000 -ignore_clock_latency -from [named_registers {test_mode$*}] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [named_registers {mbist_status\[*\]$*}] -to [get_clocks tck]
