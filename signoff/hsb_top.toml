include = ["signoff/hsb_top.limits.toml", "signoff/hsb_top.bumps.toml"]
design = "designs/hsb_top.json"
patience = 3

[files]
synth = "build/hsb_top/synth/hsb_top.v"
def = "build/hsb_top/final/hsb_top.def"
gds = "build/hsb_top/final/hsb_top.gds"

# RELEASE 1.2
# Area and power targets of the recovery, beside the locked limits. The power is the whole block's.
[[goal]]
figure = "placed_cells"
max = 34000

[[goal]]
figure = "power_mw"
max = 71.5

# The scan ports also carry a mission-mode path from the last flop of each chain, which gets a tenth of
# the period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.core_ack"]
reason = "the APB request and its acknowledge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage"]
reason = "the core reset pin, sampled by a three-flop synchronizer of clk without asynchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage"]
reason = "the APB reset pin, sampled by a three-flop synchronizer of pclk without asynchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "u_apb_reset_sync.u_sync.stage[2]"]
reason = "each domain's synchronized reset clears the other side of the APB handshake through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_addr"]
reason = "the access is written only when the request has been down for a pclk cycle and its acknowledge is seen down, and is not reset, so it holds while the synchronized request can be seen, across either reset"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_error", "u_core_regs.core_rdata"]
reason = "the answer is written as the acknowledge rises and is not reset, so it holds while the synchronized acknowledge can be seen, across either reset"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "hsb_slice"
lef = "build/hsb_slice/views/hsb_slice.lef"
gds = "build/hsb_slice/final/hsb_slice.gds"
lib = { slow = "build/hsb_slice/views/hsb_slice_ss.lib", typical = "build/hsb_slice/views/hsb_slice_tt.lib", fast = "build/hsb_slice/views/hsb_slice_ff.lib" }
report = "build/signoff/hsb_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hsb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
