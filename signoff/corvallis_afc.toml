include = "signoff/corvallis_afc.limits.toml"
design = "design.json"
patience = 4
# aclk is divided by the top level from the source of clk, with its rising edges on every other clk edge.
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are inserted after synthesis; scan_en and test_mode are 0 in functional use"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "BIST start request from the TAP, through the two-flop synchronizer u_bist_start_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.gate_stage"]
modes = ["func", "bist"]
reason = "core reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.gate_stage"]
modes = ["func", "bist"]
reason = "AXI4-Lite reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives each reset straight to its domain and holds it during capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start", "u_tap.instruction", "u_tap.state", "u_tap.tdo", "u_tap.tdo_en"]
reason = "IEEE 1149.1 TRST clears the TAP's own flops asynchronously; the standard requires TMS high across its release, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "static"
from = ["u_mbist.done", "u_mbist.fail", "u_mbist.pass", "u_mbist.running"]
to = ["u_tap.dr_shift"]
reason = "BIST status read by the TAP is quasi-static: the flags are final before done is set and stay stable after it, and the TAP reads them after seeing done"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the aclk tree"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"
