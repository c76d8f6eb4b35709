#!/bin/bash
set -euo pipefail

out=$1
view=$2
lef=$3
bumps=$4
mkdir -p "$out"

python3 - "$view" "$lef" "$bumps" "$out" <<'PYTHON'
import re
import sys

view, lef, bumps, out = sys.argv[1:]

# ONE ARC CHANGED
# The setup of the first ingress data bit to clk is made 20 ps smaller, as a view that missed part of
# the path would be.
text = open(view).read()
pin = text.index('pin("rx_axis_tdata[0]")')
arc = text.index("timing_type : setup_rising;", pin)
if 'related_pin : "clk";' not in text[text.rindex("timing()", pin, arc):arc]:
    sys.exit("the first setup arc of rx_axis_tdata[0] is not to clk")
start = text.index("values(", arc)
end = text.index(");", start)
values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda m: f"{float(m.group(0)) - 20:.2f}", text[start:end])
open(f"{out}/one_arc.lib", "w").write(text[:start] + values + text[end:])

# ONE PIN MOVED
# md_valid moves 0.192 um (two pin places) along its edge.
text = open(lef).read()
pin = text.index("PIN md_valid\n")
shape = re.compile(r"^\s*RECT\s", re.M).search(text, pin)
start = shape.end()
end = text.index(";", start)
numbers = text[start:end].split()
if len(numbers) != 4:
    sys.exit(f"unexpected pin shape: {text[start:end]}")
x1, y1, x2, y2 = (float(n) for n in numbers)
moved = f"{x1:.4f} {y1 + 0.192:.4f} {x2:.4f} {y2 + 0.192:.4f} "
open(f"{out}/one_pin.lef", "w").write(text[:start] + moved + text[end:])

# ONE FEED POINT OFF ITS STRAP
# The first VDD feed point moves 1.5 um east, off its 2 um strap.
text = open(bumps).read()
first = re.search(r'\["M9", ([0-9.]+), ([0-9.]+)\]', text)
moved = f'["M9", {float(first.group(1)) + 1.5:.3f}, {first.group(2)}]'
open(f"{out}/one_point.toml", "w").write(text[:first.start()] + moved + text[first.end():])
print("one_arc.lib: rx_axis_tdata[0] setup to clk 20 ps smaller; one_pin.lef: md_valid 0.192 um north; "
      "one_point.toml: the first VDD feed point 1.5 um east")
PYTHON
