# Duckweed-INA top level after the functional patch of release 1.2
include = ["signoff/duckweed_eco.limits.toml", "signoff/duckweed.bumps.toml", "signoff/duckweed.shared.toml",
  "signoff/duckweed_eco.except.toml"]
design = "designs/duckweed_eco.json"

# The patched RTL, bench and model are a copy under build/eco/source, which
# make -f flow/patch.mk patch-source writes from the patch in eco/.
[vars]
build = "build"
stage_views = "build/duckweed_stage/views"

[files]
synth = "$build/duckweed_eco/1_synth.v"
odb = "$build/duckweed_eco/final.odb"
gds = "$build/duckweed_eco/final.gds"

# Layout frozen since release 1.1's routed top
# The only start cells that may leave are the old cones that the patch swept, and the
# only new clock sinks are the registers that it adds. Both come from the cone step, by
# name, in signoff/duckweed_eco.except.toml. Added cells are not changes to the kept items.
[frozen]
start = "$build/duckweed/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the swept cells are the old fan-in cones of the 193 registers whose next state release 1.2 changes, and the new clock sinks are its three new registers, COUNTERS.FREEZE on the nearest ungated clk_core leaf and the AHB slave's two data-phase flops on the nearest ungated clk_fabric leaves"

# Bounds planned from the patch's synthesis (design specification, Release 1.2, Planned
# size)
[[goal]]
figure = "cells_added"
max = 1068

[[goal]]
figure = "cells_removed"
max = 614

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2158
