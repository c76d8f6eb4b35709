#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Instance names that the layout steps give the cells they add
KINDS = [
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup repair, buffers", re.compile(r"^(rebuffer|split)\d+$")),
    ("setup repair, restructured gates", re.compile(r"^(remap|clone|gate_clone)\d+")),
    ("slew, capacitance, fanout and length repair", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)_")),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
STATEMENT = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"CENSUS FAIL: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    header, _, body = body.partition(";")
    inputs = []
    for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    cells = {}
    for match in STATEMENT.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return inputs, cells


def census(top, netlist, blocks):
    inputs, cells = read_netlist(netlist, top)
    if not cells:
        sys.exit(f"CENSUS FAIL: no cells read from {netlist}")
    counts = collections.Counter()
    logic = 0
    for name, (master, _) in cells.items():
        if PHYSICAL.match(master) or master in blocks or master.startswith("fakeram"):
            continue
        logic += 1
        for kind, pattern in KINDS:
            if pattern.match(name):
                counts[kind] += 1
                break
        else:
            counts["synthesized logic and flops"] += 1

    # Hold buffers that stand between an input pin and the first cell that is not a buffer
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if BUFFER.match(master) and "A" in pins:
            loads[pins["A"]].append(name)
    behind = collections.Counter()
    for port in inputs:
        if port in ("clk", "pclk"):
            continue
        kind = "scan" if port.startswith("scan_in") else "data"
        nets = [port, "\\" + port + " "]
        seen = set()
        while nets:
            net = nets.pop()
            for name in loads.get(net, []):
                if name in seen:
                    continue
                seen.add(name)
                if re.match(r"^hold\d+$", name):
                    behind[kind] += 1
                nets.append(cells[name][1].get("Y", ""))
    return logic, counts, behind


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a block's levels by the step that added them.")
    parser.add_argument("--level", action="append", required=True, metavar="TOP=NETLIST[:COPIES]",
                        help="a level's module, final netlist and number of copies in the block")
    parser.add_argument("--max-block-cells", type=int, help="limit on the cells of the block, copies counted")
    parser.add_argument("--max-input-hold", action="append", default=[], metavar="TOP=COUNT",
                        help="limit on a level's hold buffers behind its input pins")
    arguments = parser.parse_args()

    levels = []
    for entry in arguments.level:
        top, _, rest = entry.partition("=")
        netlist, _, copies = rest.partition(":")
        levels.append((top, netlist, int(copies or 1)))
    blocks = [top for top, _, _ in levels]
    limits = {top: int(count) for top, _, count in (entry.partition("=") for entry in arguments.max_input_hold)}

    failed = []
    total = 0
    for top, netlist, copies in levels:
        logic, counts, behind = census(top, netlist, blocks)
        total += logic * copies
        print(f"census {top}: {logic} cells, {copies} in the block ({netlist})")
        for kind in ["synthesized logic and flops"] + [kind for kind, _ in KINDS]:
            print(f"  {kind:46s} {counts[kind]:7d}")
        held = behind["data"] + behind["scan"]
        print(f"  hold buffers behind input pins: {held} (data {behind['data']}, scan {behind['scan']})")
        if top in limits and held > limits[top]:
            failed.append(f"{top} has {held} hold buffers behind its input pins, over {limits[top]}")
    print(f"census block: {total} cells")
    if arguments.max_block_cells is not None and total > arguments.max_block_cells:
        failed.append(f"{total} cells in the block, over {arguments.max_block_cells}")
    for problem in failed:
        print(f"CENSUS FAIL: {problem}")
    if not failed:
        print("CENSUS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
