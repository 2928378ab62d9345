# Duckweed-INA top level
include = ["signoff/duckweed.limits.toml", "signoff/duckweed.bumps.toml"]
design = "designs/duckweed.json"

# The stage's routed views; an early run before the stage is routed may name its placed
# abstract instead
[vars]
build = "build"
stage_views = "build/duckweed_stage/views"

[files]
synth = "$build/duckweed/1_synth.v"
odb = "$build/duckweed/final.odb"
gds = "$build/duckweed/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/duckweed.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/duckweed.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/duckweed.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/duckweed.mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["sdc/duckweed.tap.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "duckweed_stage"
lef = "$stage_views/duckweed_stage.lef"
gds = "$build/duckweed_stage/final.gds"
lib = { slow = "$stage_views/duckweed_stage.ss.lib", typical = "$stage_views/duckweed_stage.tt.lib", fast = "$stage_views/duckweed_stage.ff.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, hold the shifted bit for half a cycle between chain segments on different tree branches"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# The scan test bypasses the reset synchronisers, so in capture the resets are tester inputs
[[timing.port]]
name = "rst_*_n"
modes = ["capture"]
input_ns = [0.0, 4.0]
