# Duckweed-INA stage partition
include = "signoff/duckweed_stage.limits.toml"
design = "designs/duckweed_stage.json"

[vars]
build = "build"

[files]
synth = "$build/duckweed_stage/1_synth.v"
odb = "$build/duckweed_stage/final.odb"
gds = "$build/duckweed_stage/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/duckweed_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/duckweed_stage.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/duckweed_stage.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/duckweed_stage.mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The bench holds the whole top, so the top's memories need their models here too
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# A lockup latch sits where a chain passes between clock-tree branches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, hold the shifted bit for half a cycle between chain segments on different tree branches"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# Port budgets, derived from the top's in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mbist_fail*"
output_ns = [-0.012, 0.513]

[[timing.port]]
name = "vec_in_*"
input_ns = [0.020, 0.460]

[[timing.port]]
name = "bus_in_*"
input_ns = [0.020, 0.460]

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.460]

[[timing.port]]
name = "stage_index*"
input_ns = [0.020, 0.460]

[[timing.port]]
name = "mbist_*"
input_ns = [0.020, 0.460]

[[timing.port]]
name = "vec_out_*"
output_ns = [-0.012, 0.513]

[[timing.port]]
name = "bus_out_*"
output_ns = [-0.012, 0.513]

[[timing.port]]
name = "scan_in*"
input_ns = [0.020, 0.260]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.012, 0.242]

# scan_en takes the top's 4 ns and 1 ns across the top, timed in capture only
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 5.0]

# Release 1.1 against release 1.0 (3,510.7 um2 of cells, 61.54 mW on the workload)
[[goal]]
figure = "cell_area_um2"
max = 3405.3

[[goal]]
figure = "power_mw"
max = 61.53
