# Duckweed-INA top level
include = ["signoff/duckweed.limits.toml", "signoff/duckweed.bumps.toml", "signoff/duckweed.shared.toml"]
design = "designs/duckweed.json"

# The stage's routed timing views; an early run before the stage is routed may name its
# placed abstract instead. The top is floorplanned with the placed abstract's LEF, which
# has the routed stage's outline, pins and routing obstructions but not the implant
# layers that fill adds, so sign-off reads that LEF.
[vars]
build = "build"
stage_views = "build/duckweed_stage/views"

[files]
synth = "$build/duckweed/1_synth.v"
odb = "$build/duckweed/final.odb"
gds = "$build/duckweed/final.gds"

# Release 1.1 against release 1.0 (5,776.4 um2 of cells, 289.41 mW on the workload)
[[goal]]
figure = "cell_area_um2"
max = 5603.0

[[goal]]
figure = "power_mw"
max = 289.40
