include = ["signoff/hsb_top.limits.toml", "signoff/hsb_top.bumps.toml", "signoff/hsb_top.common.toml"]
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
