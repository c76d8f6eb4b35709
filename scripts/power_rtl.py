#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Instance names that the layout steps give the cells they add
KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup repair buffers", re.compile(r"^(rebuffer|split|remap|clone|gate_clone)\d+")),
    ("slew and length repair buffers", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|cts)_")),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "rd_out"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for cell, name, pins in STATEMENT.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        cells[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f"POWER TABLE FAIL: no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        if table.readline().split("\t")[0] != "instance":
            sys.exit(f"POWER TABLE FAIL: {path} has no instance header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"POWER TABLE FAIL: unparsed line in {path}: {line.strip()}")
            power[fields[0]] = float(fields[5]) * 1e3
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach"):
            break
        else:
            sys.exit(f"POWER TABLE FAIL: unparsed line in {path}: {line.strip()}")
    if not activity:
        sys.exit(f"POWER TABLE FAIL: no activity in {path}")
    return activity


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


class Tree:
    def __init__(self, cells):
        self.cells = cells
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUTS:
                    self.loads[net].append((name, pin))

    def below(self, net):
        found = {"buffers": [], "gates": [], "sinks": []}
        stack = [net]
        while stack:
            for name, pin in self.loads.get(stack.pop(), []):
                cell, pins = self.cells[name]
                if is_buffer(cell) and pin == "A":
                    found["buffers"].append(name)
                    stack.append(pins["Y"])
                elif cell.startswith("ICG") and pin == "CLK":
                    found["gates"].append(name)
                elif pin in ("CLK", "clk"):
                    found["sinks"].append(name)
        return found


def register_group(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


def unit_of(name):
    match = re.match(r"(lanes\[\d+\])", name)
    if match:
        return match.group(1)
    return name.split(".")[0] if "." in name else "(level)"


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def kind_of(name, cell, tree):
    if PHYSICAL.match(cell):
        return None
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flops"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "logic of synthesis"


def main():
    parser = argparse.ArgumentParser(description="Clock gates, ungated registers and SRAM clocks of one level, "
                                     "from sign-off's power table and workload activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gates", type=int, default=40, help="rows of the clock gate table")
    parser.add_argument("--groups", type=int, default=25, help="rows of the ungated register table")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    missing = [name for name in cells if name not in power and not PHYSICAL.match(cells[name][0])]
    if missing:
        sys.exit(f"POWER TABLE FAIL: {len(missing)} cells have no power, e.g. {missing[0]}")
    tree = Tree(cells)
    total = lambda names: sum(power[name] for name in names)

    # BY KIND OF CELL
    kinds = collections.Counter()
    for name, (cell, _) in cells.items():
        kind = kind_of(name, cell, tree)
        if kind:
            kinds[kind] += power[name]
    print("By kind of cell, mW")
    print()
    print(table(["Kind", "mW"], [(kind, f"{value:.3f}") for kind, value in kinds.most_common()]
                + [("total", f"{sum(kinds.values()):.3f}")]))
    print()

    # UNGATED TREE AND CLOCK GATES
    root = tree.below(args.clock)
    share = collections.Counter()
    for buffer in root["buffers"]:
        reached = tree.below(cells[buffer][1]["Y"])
        sinks = reached["gates"] + reached["sinks"]
        for sink in sinks:
            share[unit_of(sink)] += power[buffer] / len(sinks)
    print(f"Ungated tree: {len(root['buffers'])} buffers, {total(root['buffers']):.3f} mW, reaching "
          f"{len(root['gates'])} clock gates and {len(root['sinks'])} sinks ({total(root['sinks']):.3f} mW)")
    print()
    rows = []
    for unit in sorted(set(map(unit_of, root["gates"] + root["sinks"]))):
        gates = [gate for gate in root["gates"] if unit_of(gate) == unit]
        sinks = [sink for sink in root["sinks"] if unit_of(sink) == unit]
        rows.append((unit, f"{share[unit]:.3f}", len(gates), f"{total(gates):.3f}", len(sinks), f"{total(sinks):.3f}"))
    print(table(["Unit", "Tree share mW", "Gates", "Gates mW", "Ungated flops", "Flops mW"], rows))
    print()

    rows = []
    def gate_rows(gates, depth):
        for gate in gates:
            reached = tree.below(cells[gate][1]["GCLK"])
            enable = activity.get(gate + ".ENA")
            if enable is None:
                sys.exit(f"POWER TABLE FAIL: no activity for {gate}.ENA")
            groups = collections.Counter(register_group(sink) for sink in reached["sinks"])
            subtree = total(reached["buffers"]) + total(reached["sinks"]) + power[gate]
            rows.append((depth + gate.replace(".u_icg", ""), f"{enable[1]:.3f}", len(reached["sinks"]),
                         len(reached["gates"]), f"{total(reached['buffers']):.3f}", f"{total(reached['sinks']):.3f}",
                         f"{power[gate]:.3f}", subtree, ", ".join(group for group, _ in groups.most_common(2))))
            gate_rows(reached["gates"], depth + "  ")
    gate_rows(root["gates"], "")
    top = sorted((row for row in rows if not row[0].startswith(" ")), key=lambda row: -row[7])[:args.gates]
    print(f"Clock gates by the power behind them ({len(rows)} gates, the first {len(top)} on the ungated tree)")
    print()
    print(table(["Gate", "Enable duty", "Sinks", "Gates", "Tree mW", "Sinks mW", "Gate mW", "Registers"],
                [row[:7] + (row[8],) for row in top]))
    print()
    nested = [row for row in rows if row[0].startswith(" ")]
    if nested:
        print(f"Gates below other gates: {len(nested)}")
        print()

    # UNGATED REGISTERS
    groups = collections.defaultdict(list)
    for sink in root["sinks"]:
        if not cells[sink][0].startswith("fakeram"):
            groups[register_group(sink)].append(sink)
    rows = []
    for group, names in sorted(groups.items(), key=lambda item: -total(item[1]))[:args.groups]:
        changes = [activity.get(name + ".QN", activity.get(name + ".Q", (0.0, 0.0)))[0] / 1e9 for name in names]
        rows.append((group, len(names), f"{total(names):.4f}", f"{sum(changes) / len(changes):.3f}"))
    print(f"Registers on the ungated tree ({len(root['sinks'])} bits in {len(groups)} groups), by power")
    print()
    print(table(["Register", "Bits", "mW", "Changes a cycle"], rows))
    print()

    # SRAM CLOCKS
    rows = []
    for name, (cell, pins) in sorted(cells.items()):
        if cell.startswith("fakeram"):
            clock = activity.get(name + ".clk", activity.get(pins.get("clk", ""), (0.0, 0.0)))
            enable = activity.get(name + ".ce_in", (0.0, 0.0))
            write = activity.get(name + ".we_in", (0.0, 0.0))
            rows.append((name, cell, f"{clock[0] / 2e9:.3f}", f"{enable[1]:.3f}", f"{write[1]:.3f}", f"{power[name]:.3f}"))
    print("SRAM clocks (edges a cycle against the chip enable's and write enable's duty)")
    print()
    print(table(["SRAM", "Cell", "Clocked", "Enabled", "Written", "mW"], rows))


if __name__ == "__main__":
    main()
