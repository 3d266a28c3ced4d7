# The design's part of the sign-off configuration: macros, power window, modes, scan, crossings and allowed
# structures, included by pukaki_ans.toml.

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# POWER
# The IR limit applies at 1.25 times the peak workload's power: full-gain sensor noise with both buffer
# halves busy. The workload run prints the window in which the back half codes group 0 while the forward
# half fills the other half with group 1, and checks that group 0's packet ends after it.

[power]
from_ns = "both_busy_from_ns"
to_ns = "both_busy_to_ns"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.reset_ack", "u_config_bridge.ack", "u_config_bridge.clk_reset", "u_config_bridge.irq_level", "u_tap.bist_start"]
reason = "single-bit levels of the APB request and acknowledge handshake, the clk reset state, the interrupt and the BIST start, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.running", "u_mbist.pass"]
reason = "BIST status into tck through a two-flop synchronizer. The bits hold from the end of a run until the next MBIST_START. pass is loaded one clk cycle before done rises and running falls one clk cycle after it, so only one status bit changes on any clk edge. A capture that shows done then shows the settled pass bits, and one that shows running clear shows done"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata"]
to = ["u_config_bridge.access_addr", "u_config_bridge.access_write", "u_config_bridge.access_wdata"]
reason = "the APB side holds the request's address, direction and data from before req rises until the acknowledge, and clk loads them only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.ack_rdata", "u_config_bridge.ack_error"]
to = ["u_apb_regs.prdata", "u_apb_regs.pslverr"]
reason = "the clk side holds the read data and error from before ack rises until req falls, and pclk loads them only on the synchronized ack"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode takes rst_n and presetn around their synchronizers to the clk and pclk resets, so that scan controls them. The tester holds both pins steady through every shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "rst_n clears both stages of the reset synchronizer at once and is released into clk through them"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage1", "u_preset_sync.stage2"]
modes = ["func", "bist"]
reason = "presetn clears both stages of the reset synchronizer at once and is released into pclk through them"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.bist_start", "u_tap.tdo"]
reason = "IEEE 1149.1 resets the TAP with trst_n without tck. The tester releases trst_n with TMS high and tck stopped, and the TAP stays in Test-Logic-Reset while TMS is high, so a release near a tck edge changes no state"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"
