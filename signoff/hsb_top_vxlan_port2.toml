include = ["signoff/hsb_top.limits.toml", "signoff/hsb_top.bumps.toml", "signoff/hsb_top.common.toml"]
design = "designs/hsb_top_vxlan_port2.json"
patience = 3

# Release 1.1: the routed top of release 1.0 after the ECO of eco/vxlan_port2, against the patched RTL
# and its synthesis
[files]
synth = "build/eco/vxlan_port2/synth/hsb_top.v"
def = "build/eco/vxlan_port2/final/hsb_top.def"
gds = "build/eco/vxlan_port2/final/hsb_top.gds"

[frozen]
start = "build/hsb_top/final/hsb_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core_regs.vxlan_port2*",  # the new register: sixteen flops and their three clock gates
]
reason = "the new register's flops and clock gates are new leaves of the settings clock, as VXLAN_PORT's are; no cell was removed"

# ECO TARGETS
# The ECO adds 101 cells for the new register, its decode, read leg and comparator, and its routed
# timing needed no repair (runs/eco_vxlan_port2.rst gives the count).
[[goal]]
figure = "cells_added"
max = 101

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
