include = "signoff/dpc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_axil"]]

# Power workload: the virus run by default, the sustained one with
# -D workload=sustained
[vars]
workload = "virus"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dpc_bist.sdc"]

# Test pins on the 25 MHz tester interface: 10 ns each way leaves the pads and
# the board three quarters of the 40 ns period. In shift every pin is the
# tester's and gets the same budget against clk_test.
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Kit SRAMs. Their models are the kit's behavioral cores behind the bench's own top modules, which can give a macro
# a stuck cell for the BIST runs and otherwise behave as the kit's functional models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "tb/dpc_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "tb/dpc_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "tb/dpc_sram_models.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers with scan cells and stitches eight chains after global placement"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY: unmapped addresses read 0 and writes to them are ignored (Hauyne-DPC port interface, register map)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]",
    "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
    "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
    "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the register map holds 16-bit fields in 32-bit words: address bits 1:0, write data bits 31:16 and their strobes carry no field (Hauyne-DPC port interface, register map)"

# Clock domain crossings
# The reset scheme knows only the chain of flip-flops cleared by the raw
# reset. dpc_reset_sync releases through its two-flop synchronous copy
# instead, so its release flip-flop is taken on the reason below.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n"]
to = ["u_core_reset.release_n", "u_lite_reset.release_n"]
modes = ["func", "bist"]
reason = "the raw reset reaches release_n only at its asynchronous clear; its data is the two-flop synchronous copy of the same reset (u_sync_copy, judged by the reset entry below), still low when the reset rises, so release_n's recovery is never at risk and it rises one edge after the copy"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
modes = ["func", "bist"]
reason = "outside pins, released through the dpc_reset_sync of their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n", "rst_test_n"]
modes = ["shift"]
reason = "in test mode the raw resets bypass the synchronizers and the tester holds them in step with clk_test"

[[crossing]]
scheme = "other"
from = ["rst_test_n"]
to = ["u_tap.*", "tap_tdo", "bist_start", "bist_status_request"]
modes = ["func", "bist"]
reason = "TRST of the test access port, asynchronous as IEEE 1149.1 defines it; the TAP leaves Test-Logic-Reset only on TMS low and raises a status request only outside it, so its release cannot start a transfer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_test_n"]
modes = ["func", "bist"]
reason = "outside pin; its synchronized copy aborts a running BIST and, with the core's own, clears the status handshake at power-up"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "MBIST start toggle from the TAP on clk_test, taken as a start on each change; it passes four flops against the abort's two, so the change that rst_test_n makes by clearing the toggle always meets the abort first"

[[crossing]]
scheme = "synchroniser"
from = ["bist_status_request", "bist_status_ack"]
reason = "request and acknowledge levels of the MBIST status handshake, one each way between clk_test and clk_core"

[[crossing]]
scheme = "qualified"
from = ["bist_status"]
reason = "MBIST status word (busy, done, fail bits) held by the controller from its acknowledge until it sees the request fall; the TAP loads it only when its synchronized acknowledge is high, so a capture sees one state of the BIST"

# Power is averaged over the window that the run prints, which leaves out
# reset, configuration and the drain at the end.
[power]
workload = "test=$workload"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
mode = "func"
sources.VDD = [
    ["TopMetal1", 492.08, 5.0], ["TopMetal1", 1452.08, 5.0], ["TopMetal1", 2412.08, 5.0],
    ["TopMetal1", 12.08, 501.58], ["TopMetal1", 12.08, 1504.44], ["TopMetal1", 12.08, 2507.30],
]
sources.VSS = [
    ["TopMetal1", 466.08, 5.0], ["TopMetal1", 1466.08, 5.0], ["TopMetal1", 2426.08, 5.0],
    ["TopMetal1", 26.08, 501.58], ["TopMetal1", 26.08, 1504.44], ["TopMetal1", 26.08, 2507.30],
]

# Power of release 1.1 under the power virus, 12% below release 1.0's
# 108.31 mW
[[goal]]
figure = "power_mw"
max = 95.0
