# Duckweed-INA top level: modes, macros and structure, shared by the top and its functional patch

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
lef = "$build/duckweed_stage/duckweed_stage.lef"
gds = "$build/duckweed_stage/final.gds"
lib = { slow = "$stage_views/duckweed_stage.ss.lib", typical = "$stage_views/duckweed_stage.tt.lib", fast = "$stage_views/duckweed_stage.ff.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, hold the shifted bit for half a cycle between chain segments on different tree branches"

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*"]
reason = "the AHB-Lite slave ignores burst and protection and serves a burst as single transfers (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only ahb_htrans[1] tells an active transfer from IDLE or BUSY; NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds bits 31 to 28, which are ignored on write (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["fresh_data[1054]", "fresh_data[1055]", "fresh_data[1056]", "recirc_data[1054]", "recirc_data[1055]", "recirc_data[1056]"]
reason = "the action field of an input pass is ignored and written by the block (interface specification, Pass format and Action codes)"

[[inserted]]
hold = { scan_en = 0, "u_stage*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the stages' scan inputs, which the stitching rewires, reach only their scan flops' SI pins"

# The scan test bypasses the reset synchronisers, so in capture the resets are tester inputs
[[timing.port]]
name = "rst_*_n"
modes = ["capture"]
input_ns = [0.0, 4.0]

# Clock-domain crossings
# The register interface is a four-phase handshake. Its request and acknowledge, the
# core-ready level and the MBIST request and done levels each pass a two-flop
# synchroniser. In the test modes the TAP's test_mode also selects the reset bypass.
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "core_ready", "fabric_request", "runbist_request", "u_mbist_controller.mbist_done"]
gated_by = ["test_mode"]
reason = "handshake request and acknowledge, core-ready, and the MBIST request and done levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["request_write_data", "request_write", "request_address"]
reason = "register request fields, held by the fabric side from the request until the acknowledge returns, and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_read_data"]
reason = "register response, held by the core from the acknowledge until the request falls, and taken by the fabric side on the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["mbist_status"]
reason = "the MBIST status word is stable while done is high, and the tester reads it through the TAP only after it has seen done (interface specification, Clock-domain crossings)"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set through the TAP before a test starts and held for the whole test"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist", "tap"]
reason = "scan inputs, which the tester holds idle outside shift and capture (integration notes, Test patterns); a chain that starts on stage 0 takes scan_in straight to the stage's scan_in pin, whose first flop takes it only with scan_en high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, asserted at once and released through a two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["capture", "tap"]
reason = "in test mode the reset synchronisers are bypassed and the tester drives the resets like data inputs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which acts asynchronously on the TAP controller and its registers (interface specification, Resets)"
