#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import physdb  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# TARGETS
SLICE_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
UTILIZATION_DEFINITION = ("standard cells, taps and macros over the core area, measured on the placed "
                          "database, without fillers and decaps (LEF CLASS CORE SPACER)")
BAND_SHARE = 1.0 / 3.0
CHAIN_LIMIT = 500
SLVT_SHARE = 0.25
CHANNEL_MAX = 12.0
OUTLINE_RATIO = (1.9, 2.1)
SLICE_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
TOP_GRID_LAYERS = ("M8", "M9")
TOP_WEST = ("rx_axis_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*")
TOP_EAST = ("md_*", "apb_*", "pclk", "presetn", "scan_out*")
SLICE_PIN_LAYER = "M5"
SLICE_SRAMS = {"fakeram_256x128": 2}
TOP_SRAMS = {"fakeram7_128x64": 2, "fakeram7_64x256": 2}
SLICE_MASTER = "hsb_slice"
FILLER_CLASS = "CORE SPACER"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
EDGE_TOLERANCE = 0.01


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def check(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed |= not ok

    def info(self, name, detail):
        self.lines.append(f"INFO {name}: {detail}")

    def broken(self, name, detail):
        self.lines.append(f"FAIL {name}: cannot check, {detail}")
        self.failed = True


def glob_match(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def wire_rect(wire, library):
    half = (wire.width or library.layers[wire.layer].width or 0.0) / 2
    return (min(wire.x1, wire.x2) - half, min(wire.y1, wire.y2) - half,
            max(wire.x1, wire.x2) + half, max(wire.y1, wire.y2) + half)


# SETTINGS

def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    settings = {}
    # A braced list may run over several lines; its lines are joined first.
    lines = []
    pending = ""
    for raw in text.splitlines():
        raw = raw.split("#")[0].strip()
        pending = f"{pending} {raw}".strip() if pending else raw
        if pending.count("{") <= pending.count("}"):
            lines.append(pending)
            pending = ""
    if pending:
        raise CheckError(f"unbalanced braces in {path}: '{pending[:60]}'")
    for line in lines:
        match = re.match(r"set_routing_layers\s+(.*)", line)
        if match:
            words = match.group(1).split()
            for flag, value in zip(words[0::2], words[1::2]):
                low, _, high = value.partition("-")
                settings["layers" + flag] = (low, high or low)
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)", line)
        if match:
            value = match.group(2).strip()
            words = tcl_list(value) if value.startswith("{") else [value]
            settings[match.group(1)] = words[0] if len(words) == 1 else value
    return settings


def tcl_list(text):
    items = []
    i = 0
    text = text.strip()
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 0
            for j in range(i, len(text)):
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                if depth == 0:
                    break
            if depth != 0:
                raise CheckError(f"unbalanced braces in '{text}'")
            items.append(text[i + 1:j])
            i = j + 1
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            items.append(text[i:j])
            i = j
    return items


def scan_bits(design):
    bits = []
    for name in design.pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if match:
            bits.append(int(match.group(1)))
    return sorted(bits)


def scan_plan(settings, free_bits):
    plan = {}
    if "scan_plan" in settings:
        words = tcl_list(settings["scan_plan"])
        for domain, bits in zip(words[0::2], words[1::2]):
            low, high = (int(b) for b in tcl_list(bits))
            plan[domain] = list(range(low, high + 1))
    elif "scan_main_clock" in settings:
        # the other clocks take the last free bits, in the order given, and the main clock the rest
        others = tcl_list(settings.get("scan_other_clocks", ""))
        counts = [(clock, int(count)) for clock, count in zip(others[0::2], others[1::2])]
        taken = sum(count for _, count in counts)
        if taken >= len(free_bits):
            raise CheckError(f"{len(free_bits)} free scan bits cannot serve {taken} for other clocks and the main one")
        plan[settings["scan_main_clock"]] = free_bits[:len(free_bits) - taken]
        start = len(free_bits) - taken
        for clock, count in counts:
            plan[clock] = free_bits[start:start + count]
            start += count
    if not plan:
        raise CheckError("the settings give no scan plan (scan_plan or scan_main_clock)")
    return plan


def bit_ranges(bits):
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{a}-{b}" if a != b else f"{a}" for a, b in runs)


# GEOMETRY CHECKS

def core_box(design, library):
    # The core is the smallest box around every row and macro. DEF does not hold it, and
    # the flow drops the rows that macros cover, so rows alone would fall short.
    boxes = []
    for row in design.rows:
        if row["site"] not in library.sites:
            raise CheckError(f"no LEF for site {row['site']}")
        site_width, site_height = library.sites[row["site"]]
        width, height = physdb.orient_size(row["orient"], site_width, site_height)
        boxes.append((row["x"], row["y"], row["x"] + (row["nx"] - 1) * row["sx"] + width,
                      row["y"] + (row["ny"] - 1) * row["sy"] + height))
    for comp in design.components.values():
        master = library.macros.get(comp.master)
        if master is not None and (master.kind or "").startswith("BLOCK") and comp.x is not None:
            w, h = physdb.orient_size(comp.orient, master.width, master.height)
            boxes.append((comp.x, comp.y, comp.x + w, comp.y + h))
    if not boxes:
        raise CheckError("the DEF has no rows and no macros")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def physical_only(master):
    return (master.kind or "").startswith(PHYSICAL_CLASSES)


def utilization(design, library):
    area = 0.0
    for comp in design.components.values():
        master = library.macros.get(comp.master)
        if master is None:
            raise CheckError(f"no LEF for {comp.master} ({comp.name})")
        if (master.kind or "").startswith(FILLER_CLASS):
            continue
        area += master.width * master.height
    core = core_box(design, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area, core


def check_placed(design, report):
    unplaced = [c.name for c in design.components.values() if c.status not in ("PLACED", "FIXED", "COVER")]
    report.check("placed", not unplaced,
                 f"{len(design.components) - len(unplaced)} of {len(design.components)} instances placed"
                 + (f", first unplaced {unplaced[0]}" if unplaced else ""))


def pin_edge(shape, die):
    layer, r = shape
    edges = []
    if r[0] <= die[0] + EDGE_TOLERANCE:
        edges.append("west")
    if r[2] >= die[2] - EDGE_TOLERANCE:
        edges.append("east")
    if r[1] <= die[1] + EDGE_TOLERANCE:
        edges.append("south")
    if r[3] >= die[3] - EDGE_TOLERANCE:
        edges.append("north")
    return edges


def signal_pins(design):
    return [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]


def check_pin_sides_slice(design, report):
    wrong = []
    layers = {}
    pins = signal_pins(design)
    if not pins:
        report.broken("pin sides", "the DEF has no signal pins")
        return
    for pin in pins:
        if not pin.shapes:
            wrong.append(f"{pin.name} (not placed)")
            continue
        edges = set()
        for shape in pin.shapes:
            edges.update(pin_edge(shape, design.die))
            layers[shape[0]] = layers.get(shape[0], 0) + 1
        if "south" not in edges:
            wrong.append(f"{pin.name} ({'/'.join(sorted(edges)) or 'inside'})")
    off_layer = sum(n for l, n in layers.items() if l != SLICE_PIN_LAYER)
    report.check("pin sides", not wrong and off_layer == 0,
                 f"{len(pins) - len(wrong)} of {len(pins)} signal pins on the south (spine) edge, "
                 f"{off_layer} off {SLICE_PIN_LAYER}" + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


def check_pin_sides_top(design, report):
    wrong = []
    counted = 0
    for pin in signal_pins(design):
        want = "west" if glob_match(pin.name, TOP_WEST) else "east" if glob_match(pin.name, TOP_EAST) else None
        if want is None:
            continue
        counted += 1
        edges = set()
        for shape in pin.shapes:
            edges.update(pin_edge(shape, design.die))
        if want not in edges:
            wrong.append(f"{pin.name} ({'/'.join(sorted(edges)) or 'not on an edge'}, wants {want})")
    if counted == 0:
        report.broken("pin sides", "none of the planned ports is in the DEF")
        return
    report.check("pin sides", not wrong,
                 f"{counted - len(wrong)} of {counted} planned ports on their edge"
                 + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


def master_pin_edge(master):
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    box = (0.0, 0.0, master.width, master.height)
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for shape in pin.shapes:
            for edge in pin_edge(shape, box):
                counts[edge] += 1
    edge = max(counts, key=counts.get)
    if counts[edge] == 0:
        raise CheckError(f"{master.name} has no signal pin on an edge")
    return edge


# Each SRAM's pins must face the logic that it serves. Both floorplans put that logic between the
# SRAMs and the die's vertical middle line (the lanes between the header banks, the dispatcher east
# of the descriptor SRAMs, the retire logic west of the completion SRAMs), so the pin edge is judged
# against that line. A pin edge that faces east or west also keeps the SRAM upright.
def sram_facing(design, library, counts):
    middle = (design.die[0] + design.die[2]) / 2
    placed = []
    problems = []
    for master_name, count in counts.items():
        found = sorted((c for c in design.components.values() if c.master == master_name), key=lambda c: c.name)
        if len(found) != count:
            problems.append(f"{len(found)} {master_name}, expected {count}")
        if not found:
            continue
        if master_name not in library.macros:
            raise CheckError(f"no LEF for {master_name}")
        master = library.macros[master_name]
        edge = master_pin_edge(master)
        for c in found:
            width, _ = physdb.orient_size(c.orient, master.width, master.height)
            centre = c.x + width / 2
            pins = physdb.edge_after(c.orient, edge)
            if abs(centre - middle) < EDGE_TOLERANCE:
                problems.append(f"{c.name} on the middle line")
                continue
            side = "west" if centre < middle else "east"
            placed.append((c, side, pins))
            if pins != {"west": "east", "east": "west"}[side]:
                problems.append(f"{c.name} {c.orient} in the {side} half with pins {pins}")
    return placed, problems


def check_macros_slice(design, library, report):
    placed, problems = sram_facing(design, library, SLICE_SRAMS)
    sides = sorted(side for _, side, _ in placed)
    if len(sides) == 2 and sides[0] == sides[1]:
        problems.append(f"both banks in the {sides[0]} half")
    text = ", ".join(f"{c.name} {c.orient} {side} with pins {pins}" for c, side, pins in placed)
    report.check("macro orientation", not problems,
                 (text or "no header SRAM placed") + " (pins toward the lanes in the middle)"
                 + (f"; wrong: {', '.join(problems)}" if problems else ""))


def check_macros_top(design, library, report):
    placed, problems = sram_facing(design, library, TOP_SRAMS)
    comps = design.components.values()
    slices = [c for c in comps if c.master == SLICE_MASTER]
    if len(slices) != 4:
        problems.append(f"{len(slices)} {SLICE_MASTER}, expected 4")
    middle = (design.die[1] + design.die[3]) / 2
    for c in slices:
        master = library.macros[SLICE_MASTER]
        w, h = physdb.orient_size(c.orient, master.width, master.height)
        north = c.y + h / 2 > middle
        if north and c.orient != "N":
            problems.append(f"{c.name} north but {c.orient}")
        if not north and c.orient != "FS":
            problems.append(f"{c.name} south but {c.orient}")
    text = ", ".join([f"{c.name} {c.orient} pins {pins}" for c, _, pins in placed]
                     + [f"{c.name} {c.orient}" for c in sorted(slices, key=lambda c: c.name)])
    report.check("macro orientation", not problems,
                 text + " (SRAM pins toward the middle, slices R0 north and MX south)"
                 + (f"; wrong: {', '.join(problems)}" if problems else ""))


def check_channels(design, library, report):
    slices = [c for c in design.components.values() if c.master == SLICE_MASTER]
    if len(slices) != 4:
        report.broken("channels", f"{len(slices)} {SLICE_MASTER} instances")
        return
    master = library.macros[SLICE_MASTER]
    boxes = []
    for c in slices:
        w, h = physdb.orient_size(c.orient, master.width, master.height)
        boxes.append((c.name, (c.x, c.y, c.x + w, c.y + h)))
    middle = (design.die[1] + design.die[3]) / 2
    gaps = []
    for north in (True, False):
        row = sorted([b for b in boxes if ((b[1][1] + b[1][3]) / 2 > middle) == north], key=lambda b: b[1][0])
        if len(row) != 2:
            report.check("channels", False, f"{len(row)} slices in the {'north' if north else 'south'} row")
            return
        gaps.append((row[0][0], row[1][0], row[1][1][0] - row[0][1][2]))
    bad = [g for g in gaps if not 0 < g[2] <= CHANNEL_MAX]
    report.check("channels", not bad, ", ".join(f"{a} to {b} {gap:.2f} um" for a, b, gap in gaps)
                 + f" (at most {CHANNEL_MAX:g})")


def check_outline(design, report):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    report.check("outline", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 (2:1 within {OUTLINE_RATIO[0]} to {OUTLINE_RATIO[1]})")


def via_layer_rects(design, library, via):
    definition = design.vias.get(via.name) or library.vias.get(via.name)
    if definition is None:
        raise CheckError(f"via {via.name} is defined nowhere")
    for layer, rects in definition.rects.items():
        for r in rects:
            yield layer, (via.x + r[0], via.y + r[1], via.x + r[2], via.y + r[3])


def check_bands(design, library, report):
    bands = [r for kind, layer, r in design.blockages if kind == "LAYER" and layer == "M6"]
    if not bands:
        report.check("keep-outs", False, "no M6 routing blockages (bands) in the DEF")
        return
    die = design.die
    narrow = [b for b in bands if b[0] > die[0] + EDGE_TOLERANCE or b[2] < die[2] - EDGE_TOLERANCE]
    tracks = [t for t in design.tracks if t["axis"] == "Y" and "M6" in t["layers"]]
    if not tracks:
        report.broken("keep-outs", "the DEF has no M6 tracks")
        return
    ys = [t["start"] + k * t["step"] for t in tracks for k in range(t["count"])]
    ys = [y for y in ys if die[1] <= y <= die[3]]
    free = [y for y in ys if any(b[1] < y < b[3] for b in bands)]
    share = len(free) / len(ys)

    intruders = []
    for wire in design.special_wires:
        if wire.layer == "M6" and any(overlap(wire_rect(wire, library), b) for b in bands):
            intruders.append(f"{wire.net} M6 wire at ({wire.x1:.2f}, {wire.y1:.2f})")
    for via in design.special_vias:
        for layer, r in via_layer_rects(design, library, via):
            if layer == "M6" and any(overlap(r, b) for b in bands):
                intruders.append(f"{via.net} via {via.name} at ({via.x:.2f}, {via.y:.2f})")
    for net, layer, r in design.special_rects:
        if layer == "M6" and any(overlap(r, b) for b in bands):
            intruders.append(f"{net} M6 shape")
    for pin in design.pins.values():
        for layer, r in pin.shapes:
            if layer == "M6" and any(overlap(r, b) for b in bands):
                intruders.append(f"pin {pin.name}")
    signal_wires = [w for w in design.net_wires if w.layer == "M6"]
    for wire in signal_wires:
        if any(overlap(wire_rect(wire, library), b) for b in bands):
            intruders.append(f"net {wire.net} on M6")
    for via in design.net_vias:
        for layer, r in via_layer_rects(design, library, via):
            if layer == "M6" and any(overlap(r, b) for b in bands):
                intruders.append(f"net {via.net} via {via.name}")
    routed = "signal routing checked" if design.net_wires else "no signal routing in this DEF yet"
    ok = not intruders and not narrow and share >= BAND_SHARE - 1e-9
    report.check("keep-outs", ok,
                 f"{len(bands)} M6 bands hold {len(free)} of {len(ys)} M6 tracks ({100 * share:.1f}%, at least 33.3%), "
                 f"{len(narrow)} short of the full width, {len(intruders)} shapes inside ({routed})"
                 + (f"; first: {', '.join(intruders[:4])}" if intruders else ""))


def check_layers(design, library, settings, level, report):
    problems = []
    top_signal = SLICE_TOP_LAYER if level == "slice" else TOP_SIGNAL_LAYER
    for flag in ("layers-signal", "layers-clock"):
        if flag not in settings:
            report.broken("routing layers", f"the settings have no set_routing_layers {flag[6:]}")
            return
        low, high = settings[flag]
        if LAYERS.index(high) > LAYERS.index(top_signal):
            problems.append(f"settings route {flag[7:]} up to {high}")
    for wire in design.net_wires:
        if LAYERS.index(wire.layer) > LAYERS.index(top_signal):
            problems.append(f"net {wire.net} on {wire.layer}")
            break
    for pin in signal_pins(design):
        for layer, _ in pin.shapes:
            if LAYERS.index(layer) > LAYERS.index(top_signal):
                problems.append(f"pin {pin.name} on {layer}")
                break
    grid = {w.layer for w in design.special_wires}
    if not grid:
        report.broken("routing layers", "the DEF has no supply grid")
        return
    if level == "slice":
        above = sorted(l for l in grid if LAYERS.index(l) > LAYERS.index(SLICE_TOP_LAYER))
        if above:
            problems.append(f"grid on {', '.join(above)}")
    else:
        missing = [l for l in TOP_GRID_LAYERS if l not in grid]
        if missing:
            problems.append(f"no grid on {', '.join(missing)}")
    signal = settings["layers-signal"]
    clock = settings["layers-clock"]
    report.check("routing layers", not problems,
                 f"signals {signal[0]}-{signal[1]}, clock {clock[0]}-{clock[1]} (top {top_signal}), "
                 f"grid {', '.join(sorted(grid, key=LAYERS.index))}"
                 + (f"; wrong: {', '.join(problems[:5])}" if problems else ""))


def check_slvt(design, library, report):
    cells = [c for c in design.components.values()
             if c.master in library.macros and (library.macros[c.master].kind or "").startswith("CORE")
             and not physical_only(library.macros[c.master])]
    if not cells:
        report.broken("SLVT share", "no standard cells in the DEF")
        return
    slvt = sum(1 for c in cells if c.master.endswith("_SL"))
    share = slvt / len(cells)
    report.check("SLVT share", share <= SLVT_SHARE,
                 f"{slvt} of {len(cells)} cells ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")


# CELL FUNCTIONS
# Buffers, inverters, scan flops and clock gates are known by their Liberty
# function, whatever their names, so that any cell that repair puts into a
# chain or a clock net is followed.

def read_functions(design, library, paths):
    wanted = set()
    for name in {c.master for c in design.components.values()}:
        master = library.macros.get(name)
        if name != SLICE_MASTER and master is not None and not physical_only(master):
            wanted.add(name)
    cells = liberty.Library()
    try:
        cells.read(paths or liberty.kit_paths(), wanted)
    except liberty.LibertyError as error:
        raise CheckError(str(error))
    return cells


# SCAN CHAINS

class Netlist:
    def __init__(self, design, library, cells):
        self.design = design
        self.library = library
        self.cells = cells
        self.net_of = {}         # (instance, pin) -> net
        for net, conns in design.nets.items():
            for inst, pin in conns:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return "INPUT" if port is not None and port.direction == "INPUT" else "OUTPUT"
        master = self.library.macros.get(self.design.components[inst].master)
        if master is None or pin not in master.pins:
            raise CheckError(f"no LEF pin {pin} on {inst}")
        return master.pins[pin].direction

    def master(self, inst):
        return self.design.components[inst].master

    def function(self, inst):
        master = self.master(inst)
        cell = self.cells.get(master)
        if cell is None:
            raise CheckError(f"{inst} is a {master}, which no Liberty describes")
        return cell

    def driver(self, net):
        drivers = [(i, p) for i, p in self.design.nets.get(net, []) if
                   (i == "PIN" and self.direction(i, p) == "INPUT") or
                   (i != "PIN" and self.direction(i, p) == "OUTPUT")]
        return drivers[0] if len(drivers) == 1 else None

    def clock_port(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            if self.master(cell) == SLICE_MASTER:
                return None
            function = self.function(cell)
            if function.gate and pin == function.gate[1]:
                net = self.net_of.get((cell, function.gate[0]))
            elif function.follower and pin == function.follower[1]:
                net = self.net_of.get((cell, function.follower[0]))
            else:
                return None
        return None

    # Returns the scan inputs and scan outputs that the nets reach, each with the number of
    # inverters on the way and the inversion of the start net that it came from.
    def next_stop(self, starts):
        stops = []
        seen = set()
        todo = [(net, 0, flip) for net, flip in starts]
        while todo:
            current, inversions, flip = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out") and self.direction(inst, pin) == "OUTPUT":
                        stops.append(("PIN", pin, inversions, flip))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if self.master(inst) == SLICE_MASTER:
                    if pin.startswith("scan_in"):
                        stops.append((inst, pin, inversions, flip))
                    continue
                function = self.function(inst)
                if function.scan and pin == function.scan.scan_in:
                    stops.append((inst, pin, inversions, flip))
                elif function.follower and pin == function.follower[0]:
                    _, output, inverts = function.follower
                    out = self.net_of.get((inst, output))
                    if out:
                        todo.append((out, inversions + inverts, flip))
        return stops


def check_scan(design, library, settings, level, cells, report):
    limit = int(settings.get("scan_chain_limit", "0") or 0)
    if not design.nets:
        report.broken("scan chains", "the DEF has no NETS")
        return
    netlist = Netlist(design, library, cells)
    problems = []

    # every standard cell and macro is described, so none escapes the flop census
    undescribed = sorted((c.name, c.master) for c in design.components.values()
                         if c.master != SLICE_MASTER and c.master in library.macros
                         and not physical_only(library.macros[c.master]) and c.master not in cells)
    if undescribed:
        problems.append(f"{len(undescribed)} instances of cells that no Liberty describes, first {undescribed[0][0]} "
                        f"({undescribed[0][1]})")

    # the slices' own chains pass through the top
    passed = []
    for bit in scan_bits(design):
        net = netlist.net_of.get(("PIN", f"scan_in[{bit}]"))
        try:
            stops = netlist.next_stop([(net, 0)]) if net else []
        except CheckError:
            continue
        if len(stops) != 1 or stops[0][0] == "PIN" or design.components[stops[0][0]].master != SLICE_MASTER:
            continue
        inst, pin, _, _ = stops[0]
        out = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        try:
            ends = [stop[:2] for stop in netlist.next_stop([(out, 0)])] if out else []
        except CheckError as error:
            ends = [str(error)]
        if ends != [("PIN", f"scan_out[{bit}]")]:
            problems.append(f"{inst}/{pin.replace('scan_in', 'scan_out')} does not reach scan_out[{bit}]")
        passed.append(bit)
    plan = scan_plan(settings, [b for b in scan_bits(design) if b not in passed])

    flops = {c.name for c in design.components.values() if c.master in cells and cells.get(c.master).is_flop}
    unscanned = sorted(c for c in flops if not cells.get(design.components[c].master).scan)
    on_chain = set()
    lengths = []
    inverters = 0
    inverted = 0
    for domain, bits in plan.items():
        for bit in bits:
            port = f"scan_in[{bit}]"
            if port not in design.pins:
                problems.append(f"no port {port}")
                continue
            starts = [(netlist.net_of[("PIN", port)], 0)] if ("PIN", port) in netlist.net_of else []
            count = 0
            inversions = 0
            domains = set()
            ended = None
            for _ in range(100000):
                try:
                    stops = netlist.next_stop(starts)
                except CheckError as error:
                    problems.append(f"chain {bit} after {count} flops: {error}")
                    break
                if len(stops) != 1:
                    problems.append(f"chain {bit} splits or stops after {count} flops ({len(stops)} next pins)")
                    break
                inst, pin, crossed, flip = stops[0]
                inverters += crossed
                inversions += crossed + flip
                if inst == "PIN":
                    ended = pin
                    break
                if inst in on_chain:
                    problems.append(f"chain {bit} meets {inst} twice")
                    break
                on_chain.add(inst)
                count += 1
                scan = netlist.function(inst).scan
                try:
                    domains.add(netlist.clock_port(inst, scan.clock))
                except CheckError as error:
                    problems.append(f"chain {bit} clock of {inst}: {error}")
                    domains.add(None)
                starts = [(netlist.net_of[(inst, pin)], flips) for pin, flips in scan.outputs.items()
                          if (inst, pin) in netlist.net_of]
            if ended is None:
                continue
            if ended != f"scan_out[{bit}]":
                problems.append(f"chain {bit} ends at {ended}")
            if domains != {domain}:
                problems.append(f"chain {bit} clocks {sorted(d or '?' for d in domains)}, planned {domain}")
            lengths.append(count)
            inverted += inversions % 2
    off = sorted(flops - on_chain - set(unscanned))
    if unscanned:
        problems.append(f"{len(unscanned)} flops not swapped to scan, first {unscanned[0]}")
    if off:
        problems.append(f"{len(off)} scan flops on no chain, first {off[0]}")
    if limit <= 0 or limit > CHAIN_LIMIT:
        problems.append(f"settings allow chains of {limit}")
    longest = max(lengths) if lengths else 0
    if longest > CHAIN_LIMIT:
        problems.append(f"a chain of {longest} flops")
    if not lengths:
        problems.append("no chain traced")
    if level == "top" and not passed:
        problems.append("no slice chain passes through the top")
    detail = (f"{len(lengths)} chains, {len(on_chain)} flops, longest {longest} (at most {CHAIN_LIMIT}), "
              f"bits {'; '.join(f'{d} {bit_ranges(b)}' for d, b in plan.items())}, "
              f"{inverters} inverters on the chains, {inverted} chains inverted end to end")
    if passed:
        detail += f", {len(passed)} slice chains passed through ({bit_ranges(passed)})"
    report.check("scan chains", not problems, detail + (f"; wrong: {'; '.join(problems[:5])}" if problems else ""))


# MAIN

def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set and no --lef was given")
    base = os.path.join(home, "platforms", "asap7", "lef")
    return ([os.path.join(base, "asap7_tech_1x_201209.lef")]
            + [os.path.join(base, f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in ("L", "R", "SL")]
            + sorted(glob.glob(os.path.join(base, "fakeram*.lef"))))


def run(args, report):
    library = physdb.Library()
    for path in default_lefs() + (args.lef or []):
        library.read(path)
    settings = read_settings(args.settings)
    design = physdb.Design(args.def_file, want=("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"))
    report.info("design", f"{design.name}, {os.path.basename(design.path)}, {len(design.components)} instances")
    steps = [("placed", lambda: check_placed(design, report))]

    # UTILIZATION
    # The target applies to the placed database. The routed figure, with the clock
    # tree, hold and repair buffers, is shown beside it and not judged.
    def utilization_figures(target):
        placed, core = utilization(design, library)
        text = f"placed {placed:.2f}%{target}"
        if args.routed_def:
            routed_design = physdb.Design(args.routed_def, want=("COMPONENTS",))
            if routed_design.name != design.name:
                raise CheckError(f"the routed DEF holds {routed_design.name}, not {design.name}")
            routed, _ = utilization(routed_design, library)
            text += f", routed {routed:.2f}% (not judged)"
        else:
            text += ", routed not given"
        return placed, f"{text}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"

    if args.level == "slice":
        def slice_utilization():
            low = SLICE_UTILIZATION - UTILIZATION_TOLERANCE
            high = SLICE_UTILIZATION + UTILIZATION_TOLERANCE
            report.info("utilization definition", f"{UTILIZATION_DEFINITION}, target {SLICE_UTILIZATION:g}% "
                        f"with {low:g} to {high:g}% accepted")
            placed, text = utilization_figures(f" (target {SLICE_UTILIZATION:g}%, {low:g} to {high:g}%)")
            report.check("utilization", low <= placed <= high, text)
        steps += [("utilization", slice_utilization),
                  ("keep-outs", lambda: check_bands(design, library, report)),
                  ("pin sides", lambda: check_pin_sides_slice(design, report)),
                  ("macro orientation", lambda: check_macros_slice(design, library, report))]
    else:
        def top_utilization():
            report.info("utilization definition", f"{UTILIZATION_DEFINITION}, the slices counted as macros, "
                        "no target at the top")
            _, text = utilization_figures("")
            report.info("utilization", text)
        steps += [("utilization", top_utilization),
                  ("outline", lambda: check_outline(design, report)),
                  ("channels", lambda: check_channels(design, library, report)),
                  ("pin sides", lambda: check_pin_sides_top(design, report)),
                  ("macro orientation", lambda: check_macros_top(design, library, report))]

    # SCAN AND CELL MIX
    def scan_chains():
        cells = read_functions(design, library, args.liberty)
        check_scan(design, library, settings, args.level, cells, report)
    steps += [("routing layers", lambda: check_layers(design, library, settings, args.level, report)),
              ("scan chains", scan_chains),
              ("SLVT share", lambda: check_slvt(design, library, report))]
    for name, step in steps:
        try:
            step()
        except (CheckError, physdb.LayoutError, KeyError, ValueError) as error:
            report.broken(name, str(error))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--routed-def", help="routed DEF of the same level, for its utilization beside the placed one")
    parser.add_argument("--lef", action="append", help="more LEFs, such as the slice's abstract at the top")
    parser.add_argument("--liberty", action="append", help="Liberty files, by default the kit's at the slow corner")
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except (CheckError, physdb.LayoutError) as error:
        report.broken("input", str(error))
    report.lines.append(f"TARGETS {'FAIL' if report.failed else 'PASS'}")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
