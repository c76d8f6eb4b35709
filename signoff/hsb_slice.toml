include = "signoff/hsb_slice.limits.toml"
design = "designs/hsb_slice.json"

[files]
synth = "build/hsb_slice/synth/hsb_slice.v"
def = "build/hsb_slice/final/hsb_slice.def"
gds = "build/hsb_slice/final/hsb_slice.gds"

# PORT BUDGETS
# Both sides of the boundary are registered, so the top keeps 70% of the period for its flop and up to
# 200 um of spine wire; the scan ports pass straight through the top and keep half. A data input
# changes no sooner than 30 ps, 3% of the mission period, after the edge that the budgets count from:
# the top's launching register, wire and clock offset give at least that (the specification's slice
# boundary budget). The scan inputs assume no such delay.
[[timing.port]]
name = "*"
input_pct = [3, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [3, 70]

[[timing.port]]
name = "hw_*"
input_pct = [3, 70]

[[timing.port]]
name = "cfg_*"
input_pct = [3, 70]

[[timing.port]]
name = "desc_*"
input_pct = [3, 70]
output_pct = [0, 70]

[[timing.port]]
name = "res_*"
input_pct = [3, 70]
output_pct = [0, 70]

[[timing.port]]
name = "slot_*"
output_pct = [0, 70]

[[timing.port]]
name = "stat_*"
output_pct = [0, 70]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode", "desc_data[0]", "desc_data[1]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the slice has no test-mode logic, and the descriptor's slice number, outer offsets and reserved bits are for the top"

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

# The bench is the top's, so the top's SRAMs need their models here too.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/hsb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"

# RELEASE 1.2
# Area and power targets of the recovery, beside the locked limits
[[goal]]
figure = "placed_cells"
max = 30000

[[goal]]
figure = "power_mw"
max = 12.5
