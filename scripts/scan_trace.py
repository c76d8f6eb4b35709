#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOhHdD][0-9a-fA-FxXzZ_?]+|\d+|[.(){}\[\]:,]")
STATEMENT = re.compile(r"([^;]*);")


class TraceError(Exception):
    pass


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def expand(tokens, position, module):
    """Returns the bit nets of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{bit}]" for bit in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in module.ranges:
        return module.port_bits(name), position
    return [name], position


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            modules[module.name] = module
            for statement in STATEMENT.finditer(match.group(3)):
                body = statement.group(1).strip()
                if not body or body.endswith("()"):
                    continue
                words = body.split(None, 1)
                keyword = words[0]
                if keyword in ("input", "output", "inout", "wire"):
                    declared = re.match(r"(?:input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", body, re.S)
                    for name in declared.group(3).split(","):
                        name = name.strip()
                        if declared.group(1) is not None:
                            module.ranges[name] = (int(declared.group(1)), int(declared.group(2)))
                        if keyword != "wire":
                            module.ports[name] = keyword
                    continue
                if keyword == "assign":
                    tokens = TOKEN.findall(body[len("assign"):].replace("=", " , "))
                    target, position = expand(tokens, 0, module)
                    source, _ = expand(tokens, position + 1, module)
                    module.assigns.extend(zip(target, source))
                    continue
                tokens = TOKEN.findall(body)
                if len(tokens) < 3 or tokens[2] != "(":
                    continue
                cell, name = tokens[0], tokens[1].lstrip("\\")
                pins = {}
                position = 3
                while position < len(tokens) and tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = expand(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
                    if position < len(tokens) and tokens[position] == ",":
                        position += 1
                module.instances[name] = (cell, pins)
    return modules


# CONNECTIVITY

class Level:
    def __init__(self, module, modules, library):
        self.module = module
        self.modules = modules
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.undescribed = {}        # instance -> cell that no Liberty describes
        self.undescribed_nets = {}   # net -> such an instance on it
        for name, (cell, pins) in module.instances.items():
            if cell not in modules and cell not in library:
                self.undescribed[name] = cell
                for bits in pins.values():
                    for net in bits:
                        self.undescribed_nets.setdefault(net, name)
                continue
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                for index, net in enumerate(bits):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, index))
                    elif direction == "output":
                        self.drivers[net] = (name, pin, index)
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("=", target, 0))
            self.drivers[target] = ("=", source, 0)
        self.input_bits = set()
        self.output_bits = set()
        for port, kind in module.ports.items():
            bits = set(module.port_bits(port))
            if kind == "input":
                self.input_bits |= bits
            elif kind == "output":
                self.output_bits |= bits

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, "inout")
        return self.library.get(cell).directions.get(pin, "inout")

    def visit(self, net):
        if net in self.undescribed_nets:
            name = self.undescribed_nets[net]
            raise TraceError(f"{net} reaches {name}, a {self.undescribed[name]}, which no Liberty describes")

    def forward(self, starts):
        """Scan inputs, block scan inputs and scan outputs that nets reach through buffers and inverters."""
        hits = []
        stack = list(starts)
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            self.visit(net)
            if net in self.output_bits and net.startswith("scan_out["):
                hits.append(("port", net, inverted))
            for name, pin, index in self.loads.get(net, []):
                if name == "=":
                    stack.append((pin, inverted))
                    continue
                cell, pins = self.module.instances[name]
                if cell in self.modules:
                    if pin == "scan_in":
                        bit = self.modules[cell].port_bits("scan_in")[index]
                        hits.append(("block", (name, bit), inverted))
                    continue
                function = self.library.get(cell)
                follower = function.follower
                scan = function.scan
                if follower and pin == follower[0] and follower[1] in pins:
                    stack.append((pins[follower[1]][0], inverted ^ follower[2]))
                elif scan and pin == scan.scan_in:
                    hits.append(("flop", name, inverted))
        return hits

    def clock_source(self, net):
        """The input port that drives a clock net, through buffers, inverters and clock gates."""
        inverted = 0
        for _ in range(64):
            self.visit(net)
            if net in self.input_bits:
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven {net}", inverted
            name, pin, _ = driver
            if name == "=":
                net = pin
                continue
            cell, pins = self.module.instances[name]
            function = None if cell in self.modules else self.library.get(cell)
            follower = function.follower if function else None
            gate = function.gate if function else None
            if follower and pin == follower[1]:
                net = pins[follower[0]][0]
                inverted ^= follower[2]
            elif gate and pin == gate[1]:
                net = pins[gate[0]][0]
                inverted ^= gate[2]
            else:
                return f"{cell} {name}", inverted
        return f"too deep at {net}", inverted


class Chain:
    def __init__(self):
        self.members = []
        self.inverted = 0
        self.clocks = set()
        self.blocks = []
        self.end = None


def trace_chain(levels, module_name, bit, cache):
    """Walks one chain of a module from scan_in[bit] to its scan output."""
    key = (module_name, bit)
    if key in cache:
        return cache[key]
    level = levels[module_name]
    chain = Chain()
    starts = [(f"scan_in[{bit}]", 0)]
    visited = set()
    while True:
        hits = level.forward(starts)
        net = starts[0][0]
        if not hits:
            where = chain.members[-1] if chain.members else net
            raise TraceError(f"broken after {where}: its output reaches no scan input or scan_out")
        if len(hits) > 1:
            names = ", ".join(str(hit[1]) for hit in hits[:4])
            raise TraceError(f"{net} forks to {names}")
        kind, target, inverted = hits[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.end = target
            break
        if kind == "flop":
            if target in visited:
                raise TraceError(f"loops back to {target}")
            visited.add(target)
            cell, pins = level.module.instances[target]
            scan = level.library.get(cell).scan
            chain.members.append(target)
            if scan.clock not in pins:
                raise TraceError(f"{target} has no clock")
            source, clock_inverted = level.clock_source(pins[scan.clock][0])
            edge = scan.edge if not clock_inverted else {"rise": "fall", "fall": "rise"}[scan.edge]
            chain.clocks.add((source, edge))
            starts = [(pins[pin][0], inverts) for pin, inverts in sorted(scan.outputs.items()) if pin in pins]
            if not starts:
                raise TraceError(f"{target} ({cell}) has no scan output connected")
            continue
        name, block_bit = target
        if name in visited:
            raise TraceError(f"enters {name} twice")
        visited.add(name)
        cell, pins = level.module.instances[name]
        inner_bit = int(re.search(r"\[(\d+)\]", block_bit).group(1))
        inner = trace_chain(levels, cell, inner_bit, cache)
        chain.members.extend(f"{name}/{member}" for member in inner.members)
        chain.inverted ^= inner.inverted
        chain.blocks.append((name, inner_bit))
        for source, edge in inner.clocks:
            outer, clock_inverted = level.clock_source(pins[source.split("[")[0]][0]) \
                if source in level.modules[cell].ports else (f"inner {source}", 0)
            if clock_inverted:
                edge = "fall" if edge == "rise" else "rise"
            chain.clocks.add((outer, edge))
        out_index = level.modules[cell].port_bits("scan_out").index(inner.end)
        starts = [(pins["scan_out"][out_index], 0)]
    cache[key] = chain
    return chain


# STITCH REPORTS

def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            if not line.startswith(" "):
                words = line.split()
                bit = int(re.search(r"\[(\d+)\]", words[0]).group(1))
                current = {"clock": words[2], "length": int(words[3]), "members": []}
                chains[bit] = current
            elif current is not None:
                current["members"].append(line.strip().replace("\\", ""))
    return chains


def compare_members(traced, reported):
    if len(traced) != len(reported):
        return f"{len(traced)} flops traced, {len(reported)} in the stitch report"
    for index, (one, other) in enumerate(zip(traced, reported)):
        if one.replace("\\", "") != other:
            return f"flop {index} is {one}, the stitch report has {other}"
    return None


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", help="Liberty files, by default the kit's at the slow corner")
    parser.add_argument("--report", required=True, help="stitch report of the top")
    parser.add_argument("--block", nargs="*", default=[], metavar="INSTANCE=REPORT:FIRST_BIT",
                        help="a block instance whose chains the top passes on, its stitch report and first top bit")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plan", required=True, help="SystemVerilog include for the bench")
    arguments = parser.parse_args()

    failures = []
    library = liberty.Library()
    try:
        library.read(arguments.liberty or liberty.kit_paths())
    except (liberty.LibertyError, OSError) as error:
        print(f"SCAN TRACE FAIL: cannot read the Liberty: {error}")
        return 1
    try:
        modules = parse_netlists(arguments.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"SCAN TRACE FAIL: cannot read the netlists: {error}")
        return 1
    if arguments.top not in modules:
        print(f"SCAN TRACE FAIL: no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1
    top = modules[arguments.top]
    levels = {name: Level(module, modules, library) for name, module in modules.items()}

    # CELLS
    # Every cell must be a module of the netlists or be described by the Liberty, since
    # the trace decides by function which cells it passes through.
    for name, level in sorted(levels.items()):
        if level.undescribed:
            cells = sorted(set(level.undescribed.values()))
            failures.append(f"{name} has {len(level.undescribed)} instances of cells that no Liberty describes: "
                            f"{', '.join(cells[:6])}")
            print(f"trace {name} FAIL {failures[-1]}")

    # PLAN
    width = len(top.port_bits("scan_in")) if "scan_in" in top.ports else 0
    out_width = len(top.port_bits("scan_out")) if "scan_out" in top.ports else 0
    if width != arguments.chains or out_width != arguments.chains:
        failures.append(f"{arguments.top} has {width} scan inputs and {out_width} scan outputs, the plan has "
                        f"{arguments.chains} chains")
        print(f"trace {arguments.top} FAIL {failures[-1]}")
    report = read_report(arguments.report)
    blocks = {}
    for entry in arguments.block:
        instance, rest = entry.split("=", 1)
        path, first = rest.rsplit(":", 1)
        blocks[instance] = (read_report(path), int(first))

    # CHAINS
    cache = {}
    rows = []
    for bit in range(arguments.chains):
        row = {"bit": bit, "length": None, "traced": None, "inverted": 0, "clock": "clk", "status": "PASS",
               "note": ""}
        problems = []
        chain = None
        try:
            chain = trace_chain(levels, arguments.top, bit, cache)
        except TraceError as error:
            problems.append(str(error))
        except KeyError as error:
            problems.append(f"no connection for {error}")
        except liberty.LibertyError as error:
            problems.append(str(error))
        if chain is not None:
            row["traced"] = len(chain.members)
            row["inverted"] = chain.inverted
            if chain.end != f"scan_out[{bit}]":
                problems.append(f"ends on {chain.end}")
            clocks = sorted(chain.clocks)
            if len(clocks) != 1:
                problems.append(f"clocked by {clocks}")
            elif clocks[0][1] != "rise":
                problems.append(f"shifts on the falling edge of {clocks[0][0]}")
            if clocks:
                row["clock"] = clocks[0][0]

        # Expected length and order, from the stitch report that covers the chain
        if bit in report:
            expected = report[bit]
            row["length"] = expected["length"]
            if len(expected["members"]) != expected["length"]:
                problems.append(f"stitch report lists {len(expected['members'])} flops for length {expected['length']}")
            if chain is not None:
                difference = compare_members(chain.members, expected["members"])
                if difference:
                    problems.append(difference)
            if expected["clock"] != row["clock"] and chain is not None:
                problems.append(f"traced on {row['clock']}, stitch report on {expected['clock']}")
            row["clock"] = expected["clock"] if chain is None else row["clock"]
        else:
            owner = [(name, first) for name, (chains, first) in blocks.items() if bit - first in chains]
            if not owner:
                problems.append("no stitch report covers this chain")
            else:
                name, first = max(owner, key=lambda item: item[1])
                inner = blocks[name][0][bit - first]
                row["length"] = inner["length"]
                row["note"] = f"{name} chain {bit - first}"
                if chain is not None:
                    if chain.blocks != [(name, bit - first)]:
                        problems.append(f"passes through {chain.blocks}, planned {name} chain {bit - first}")
                    else:
                        difference = compare_members([m.split("/", 1)[1] for m in chain.members], inner["members"])
                        if difference:
                            problems.append(difference)
        if row["length"] is None:
            row["length"] = row["traced"] or 0
        if problems:
            row["status"] = "FAIL"
            row["note"] = "; ".join(problems)
            failures.append(f"chain {bit}: {row['note']}")
        rows.append(row)

    # PLAN FOR THE BENCH
    with open(arguments.plan, "w") as plan:
        plan.write(f"localparam bit TOP_LEVEL = 1'b{int(arguments.top == 'hsb_top')};\n")
        plan.write(f"localparam int CHAINS = {arguments.chains};\n")
        for name, values in (("LENGTH", [row["length"] for row in rows]),
                             ("INVERTED", [row["inverted"] for row in rows]),
                             ("ON_PCLK", [int(row["clock"] == "pclk") for row in rows]),
                             ("TRACED", [int(row["traced"] is not None) for row in rows])):
            kind = "int" if name == "LENGTH" else "bit"
            plan.write(f"localparam {kind} {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};\n")

    for row in rows:
        traced = "-" if row["traced"] is None else row["traced"]
        parity = "-" if row["traced"] is None else ("inverted" if row["inverted"] else "direct")
        print(f"trace {arguments.top} chain {row['bit']:3d} {row['clock']:5s} length {row['length']:4d} "
              f"traced {traced!s:>4s} {parity:8s} {row['status']} {row['note']}")
    failed = sum(row["status"] == "FAIL" for row in rows)
    if failures:
        print(f"SCAN TRACE FAIL: {failed} of {arguments.chains} chains, {len(failures) - failed} plan faults")
        return 1
    print(f"SCAN TRACE PASS: {arguments.chains} chains traced, lengths and order as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
