#!/usr/bin/env python3
# The bounds follow "Early power grid verification under circuit current
# uncertainties", sections 2 and 3: local bounds per tile, and global caps per
# macro, per block and over the die, solved for the DC grid (Gv = Hi).

import argparse
import glob
import math
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as splinalg

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import physdb  # noqa: E402

# SHEET AND VIA RESISTANCE
# Layers M1 to M7 are the platform's RC settings (setRC.tcl, kohm/um at minimum
# width) times that width. M8 and M9 have none there, and sign-off takes 0.01
# kohm/um at 0.04 um (0.4 ohm/sq), above the extraction rules' 8.4e-3 and 8.9e-3.
OHM_PER_SQUARE = {
    "M1": 70.4175 * 0.018, "M2": 46.2311 * 0.018, "M3": 36.3251 * 0.018,
    "M4": 20.3083 * 0.024, "M5": 19.3005 * 0.024, "M6": 11.8619 * 0.032,
    "M7": 12.5311 * 0.032, "M8": 10.0 * 0.040, "M9": 10.0 * 0.040,
}
OHM_PER_CUT = {                      # platform RC settings, ohm per cut
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
    "V6": 8.2, "V7": 8.2, "V8": 6.3,
}

# PEAK POWER
# Energies are from the kit's TT Liberty at 0.7 V; currents are taken at the SS
# supply of 0.63 V, which raises them by 11% against the same power at TT. On the
# routed slice at TT, with every net toggling 0.2 times a cycle, report_power gave
# 1.49 fJ a flop and cycle (sequential), 0.77 fJ a flop for the clock tree and
# 1.45 fJ a gate output transition; the top's placed gates, with their long
# wires, gave 1.7.
CLOCK_GHZ = 1.0
FLOP_CLOCK_FJ = 1.5      # CLK pin of DFFHQNx1 or SDFHx1, both edges, with its pin load
TREE_FJ = 1.0            # clock wire and tree buffers, per flop and cycle
TOGGLE_FJ = 1.7          # one output transition: internal energy and the load switched
ACTIVITY = 0.2           # output transitions per cell and cycle at peak traffic
LEAKAGE_NW = 70.0        # mean cell at SS and 100 C with a quarter of the cells SLVT
# Cells grow after placement by the clock tree and hold repair, and flops do
# not. The slice went from 28,448 placed cells to 32,253 routed, which draws
# the power of its placed cells and flops times 1.05. The top, whose long wires
# take most of the hold buffers, went from 27,902 to 40,725, or 1.18 times the
# placed power. Both factors apply to cells and flops alike. From the floorplan
# netlist the top grew from 18,023 to 31,015 at placement (long-wire buffers),
# so a count taken there is doubled.
GROWTH_PLACED = 1.15
GROWTH_PLACED_TOP = 1.2
GROWTH_FLOORPLAN = 2.0
CELL_UM2 = 0.175         # mean cell area where the DEF has no cells to measure (the placed slice's)
HOT_SPOT = 1.5           # tile power density against the block's mean per cell area
MAX_PACKING = 1.0        # cell area over free area in a tile; legal placement stays below
MACRO_PIN_SPREAD = 2.0   # a macro tile may draw twice its share of the macro's current
SRAM_MW = {"fakeram_256x128": 4.0, "fakeram7_64x256": 3.0, "fakeram7_128x64": 2.0}
SRAM_VIEW_MW = 2.69 + 0.13   # views' clock energy (1.345 pJ an edge) and leakage

# LIMITS (percent of the supply)
LIMIT_SLICE = 0.5
LIMIT_TOP = 1.9
LIMIT_TOTAL = 3.0
PEAK_SCALE = 1.25

# REGIONS
# The top's logic is capped per row region (west end, spine, east end) at the
# region's share of the placed cells' power, grown as the whole block, times a
# margin. Activity is far from even: on the top's workload run the west end,
# with 1.2% of the placed cells' power, drew 4.7% of the logic's (4.0 times its
# share, with the clock's root and the ingress buffers there), the spine 1.15
# times and the east end 0.4 times. The margin covers the west end with 10% to
# spare, so only the west end's cap binds.
REGION_MARGIN = 4.5
REGION_NAMES = ("west", "spine", "east")

# BUMPS
BUMP_PITCH = 50.0
BUMP_SITE = 16.0

OWN = "top"              # owner name of the level's own shapes, set from the DEF

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILL")


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


# GEOMETRY COLLECTION

class Geometry:

    def __init__(self):
        self.wires = []          # (layer, x1, y1, x2, y2, width, owner, tag)
        self.vias = []           # (x, y, bottom, top, cuts, cut layer, extent, owner)

    def add_design(self, design, library, net, owner, place, blocks):
        via_info = {}
        for name, via in list(design.vias.items()):
            via_info[name] = describe_via(via, library)
        for wire in design.special_wires:
            if wire.net != net:
                continue
            if wire.x1 != wire.x2 and wire.y1 != wire.y2:
                fail(f"{design.path}: diagonal wire on {wire.layer} of {net}")
            x1, y1 = place(wire.x1, wire.y1)
            x2, y2 = place(wire.x2, wire.y2)
            tag = "rail" if wire.shape == "FOLLOWPIN" else "strap"
            self.wires.append((wire.layer, x1, y1, x2, y2, wire.width, owner, tag))
        for n, layer, rect in design.special_rects:
            if n != net:
                continue
            xa, ya = place(rect[0], rect[1])
            xb, yb = place(rect[2], rect[3])
            self.add_rect(layer, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)), owner, "strap")
        for via in design.special_vias:
            if via.net != net:
                continue
            if via.name not in via_info:
                if via.name not in library.vias:
                    fail(f"{design.path}: via {via.name} on {net} is defined nowhere")
                via_info[via.name] = describe_via(library.vias[via.name], library)
            bottom, top, cuts, cut, extent = via_info[via.name]
            x, y = place(via.x, via.y)
            ex1, ey1 = place(via.x + extent[0], via.y + extent[1])
            ex2, ey2 = place(via.x + extent[2], via.y + extent[3])
            box = (min(ex1, ex2) - x, min(ey1, ey2) - y, max(ex1, ex2) - x, max(ey1, ey2) - y)
            self.vias.append((x, y, bottom, top, cuts, cut, box, owner))
        macros = []
        for comp in design.components.values():
            master = library.macros.get(comp.master)
            if comp.master in blocks or master is None or not (master.kind or "").startswith("BLOCK"):
                continue
            if comp.x is None:
                fail(f"{design.path}: macro {comp.name} is not placed")
            pin = master.pins.get(net)
            if pin is None or pin.use not in ("POWER", "GROUND"):
                fail(f"{design.path}: macro {comp.master} has no supply pin {net}")
            for layer, rect in pin.shapes:
                r = physdb.transform_rect(comp.orient, master.width, master.height, rect)
                xa, ya = place(comp.x + r[0], comp.y + r[1])
                xb, yb = place(comp.x + r[2], comp.y + r[3])
                self.add_rect(layer, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)),
                              owner, "macro:" + owner_name(owner, comp.name) + ":" + comp.master)
            w, h = physdb.orient_size(comp.orient, master.width, master.height)
            xa, ya = place(comp.x, comp.y)
            xb, yb = place(comp.x + w, comp.y + h)
            macros.append((comp.name, comp.master, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))))
        return macros

    def add_rect(self, layer, rect, owner, tag):
        x1, y1, x2, y2 = rect
        if x2 - x1 >= y2 - y1:
            yc = (y1 + y2) / 2
            self.wires.append((layer, x1, yc, x2, yc, y2 - y1, owner, tag))
        else:
            xc = (x1 + x2) / 2
            self.wires.append((layer, xc, y1, xc, y2, x2 - x1, owner, tag))


def owner_name(owner, name):
    return name if owner == OWN else f"{owner}/{name}"


def describe_via(via, library):
    cuts = [layer for layer in via.rects if layer in library.layers and library.layers[layer].kind == "CUT"]
    if len(cuts) != 1:
        fail(f"via {via.name}: expected one cut layer, found {cuts}")
    cut = cuts[0]
    bottom, top = library.cut_between(cut)
    rects = via.rects[cut]
    extent = (min(r[0] for r in rects), min(r[1] for r in rects),
              max(r[2] for r in rects), max(r[3] for r in rects))
    return bottom, top, len(rects), cut, extent


# NETWORK

class Network:
    def __init__(self):
        self.key = {}            # (layer, x, y) -> node
        self.layer = []
        self.x = []
        self.y = []
        self.owner = []
        self.tag = []
        self.length = []         # rail or pin length that a load node stands for
        self.edges_a = []
        self.edges_b = []
        self.edges_g = []
        self.merges = []

    def node(self, layer, x, y, owner, tag):
        k = (layer, round(x, 4), round(y, 4))
        n = self.key.get(k)
        if n is None:
            n = len(self.layer)
            self.key[k] = n
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
            self.owner.append(owner)
            self.tag.append(tag)
            self.length.append(0.0)
        elif tag != "strap" and self.tag[n] == "strap":
            self.tag[n] = tag
        return n

    def resistor(self, a, b, ohms):
        if a == b:
            return
        if ohms <= 0:
            self.merges.append((a, b))
            return
        self.edges_a.append(a)
        self.edges_b.append(b)
        self.edges_g.append(1.0 / ohms)


class WireIndex:

    def __init__(self, wires, bucket=5.0):
        self.bucket = bucket
        self.cells = {}
        for index, w in enumerate(wires):
            layer, x1, y1, x2, y2, width = w[:6]
            half = width / 2
            bx1 = int(math.floor((min(x1, x2) - half) / bucket))
            bx2 = int(math.floor((max(x1, x2) + half) / bucket))
            by1 = int(math.floor((min(y1, y2) - half) / bucket))
            by2 = int(math.floor((max(y1, y2) + half) / bucket))
            for bx in range(bx1, bx2 + 1):
                for by in range(by1, by2 + 1):
                    self.cells.setdefault((layer, bx, by), []).append(index)
        self.wires = wires

    def find(self, layer, x, y, slack=1e-4):
        found = []
        for index in self.cells.get((layer, int(math.floor(x / self.bucket)), int(math.floor(y / self.bucket))), ()):
            _, x1, y1, x2, y2, width = self.wires[index][:6]
            half = width / 2 + slack
            if min(x1, x2) - half <= x <= max(x1, x2) + half and min(y1, y2) - half <= y <= max(y1, y2) + half:
                found.append(index)
        return found


def build_network(geometry, extra_points, rail_step):
    wires = geometry.wires
    index = WireIndex(wires)
    stations = [set() for _ in wires]

    def along(w, x, y):
        _, x1, y1, x2, y2 = w[:5]
        if y1 == y2:
            return round(min(max(x, min(x1, x2)), max(x1, x2)), 4)
        return round(min(max(y, min(y1, y2)), max(y1, y2)), 4)

    for i, w in enumerate(wires):
        layer, x1, y1, x2, y2 = w[:5]
        stations[i].add(along(w, x1, y1))
        stations[i].add(along(w, x2, y2))
        if w[7] == "rail" or w[7].startswith("macro:"):
            lo, hi = (min(x1, x2), max(x1, x2)) if y1 == y2 else (min(y1, y2), max(y1, y2))
            count = int((hi - lo) / rail_step)
            for k in range(1, count + 1):
                stations[i].add(round(lo + k * (hi - lo) / (count + 1), 4))
        for end in ((x1, y1), (x2, y2)):
            for j in index.find(layer, *end):
                if j != i:
                    stations[j].add(along(wires[j], *end))

    # split long via arrays into pieces no longer than a rail step
    pieces = []
    for x, y, bottom, top, cuts, cut, box, owner in geometry.vias:
        length_x = box[2] - box[0]
        length_y = box[3] - box[1]
        count = max(1, int(math.ceil(max(length_x, length_y) / rail_step)))
        for k in range(count):
            f = (k + 0.5) / count - 0.5
            if length_x >= length_y:
                px, py = x + (box[0] + box[2]) / 2 + f * length_x, y + (box[1] + box[3]) / 2
            else:
                px, py = x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2 + f * length_y
            pieces.append((px, py, bottom, top, cuts / count, cut, owner))
    contacts = []
    for px, py, bottom, top, cuts, cut, owner in pieces:
        ends = []
        for layer in (bottom, top):
            hits = index.find(layer, px, py)
            for j in hits:
                stations[j].add(along(wires[j], px, py))
            ends.append(hits)
        contacts.append(ends)
    for layer, px, py in extra_points:
        hits = index.find(layer, px, py)
        if not hits:
            fail(f"feed point {layer} ({px:.3f}, {py:.3f}) lies on no wire of the net")
        for j in hits:
            stations[j].add(along(wires[j], px, py))

    net = Network()
    wire_nodes = []
    for i, w in enumerate(wires):
        layer, x1, y1, x2, y2, width, owner, tag = w
        if layer not in OHM_PER_SQUARE:
            fail(f"no sheet resistance for layer {layer}")
        lo = min(x1, x2) if y1 == y2 else min(y1, y2)
        hi = max(x1, x2) if y1 == y2 else max(y1, y2)
        points = sorted(s for s in stations[i] if lo - 1e-4 <= s <= hi + 1e-4)
        nodes = {}
        for s in points:
            px, py = (s, y1) if y1 == y2 else (x1, s)
            nodes[s] = net.node(layer, px, py, owner, tag)
        for a, b in zip(points, points[1:]):
            if width <= 0:
                fail(f"wire of zero width on {layer} at ({x1:.3f}, {y1:.3f})")
            net.resistor(nodes[a], nodes[b], OHM_PER_SQUARE[layer] * (b - a) / width)
        if tag == "rail" or tag.startswith("macro:"):
            for a, b in zip(points, points[1:]):
                net.length[nodes[a]] += (b - a) / 2
                net.length[nodes[b]] += (b - a) / 2
        wire_nodes.append(nodes)

    def contact(layer, hits, px, py, owner):
        if not hits:
            return net.node(layer, px, py, owner, "strap")
        first = None
        for j in hits:
            n = wire_nodes[j][along(wires[j], px, py)]
            if first is None:
                first = n
            else:
                net.resistor(first, n, 0.0)
        return first

    for (px, py, bottom, top, cuts, cut, owner), (low, high) in zip(pieces, contacts):
        if cut not in OHM_PER_CUT:
            fail(f"no via resistance for cut layer {cut}")
        a = contact(bottom, low, px, py, owner)
        b = contact(top, high, px, py, owner)
        net.resistor(a, b, OHM_PER_CUT[cut] / cuts)
    # nodes of one wire that meet at a station of another on the same layer
    for i, w in enumerate(wires):
        layer, x1, y1, x2, y2 = w[:5]
        for end in ((x1, y1), (x2, y2)):
            for j in index.find(layer, *end):
                if j != i:
                    net.resistor(wire_nodes[i][along(w, *end)], wire_nodes[j][along(wires[j], *end)], 0.0)
    feeds = []
    for layer, px, py in extra_points:
        for j in index.find(layer, px, py):
            feeds.append(wire_nodes[j][along(wires[j], px, py)])
    return net, feeds


def conductance(net):
    count = len(net.layer)
    parent = np.arange(count)

    def root(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for a, b in net.merges:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    roots = np.array([root(a) for a in range(count)])
    unique, compact = np.unique(roots, return_inverse=True)
    a = compact[np.array(net.edges_a, dtype=np.int64)]
    b = compact[np.array(net.edges_b, dtype=np.int64)]
    g = np.array(net.edges_g)
    keep = a != b
    a, b, g = a[keep], b[keep], g[keep]
    n = len(unique)
    rows = np.concatenate([a, b, a, b])
    cols = np.concatenate([b, a, a, b])
    vals = np.concatenate([-g, -g, g, g])
    matrix = sparse.coo_matrix((vals, (rows, cols)), shape=(n, n)).tocsc()
    return matrix, compact


# CURRENT BOUNDS

def standard_cells(counted, library, blocks):
    # (component, master, is flop) of every cell that draws current
    for comp in counted.components.values():
        master = library.macros.get(comp.master)
        if comp.master in blocks or (master is not None and (master.kind or "").startswith("BLOCK")):
            continue
        if comp.master.startswith(PHYSICAL_ONLY):
            continue
        yield comp, master, comp.master.startswith(("DFF", "SDF", "DHL", "DLL"))


def logic_power(cells, flops):
    dynamic_fj = flops * (FLOP_CLOCK_FJ + TREE_FJ) + cells * ACTIVITY * TOGGLE_FJ
    return dynamic_fj * CLOCK_GHZ * 1e-3 + cells * LEAKAGE_NW * 1e-6


def block_power(design, library, blocks, cells_override, placed, growth_placed=GROWTH_PLACED):
    # Counts and the mean cell area come from the placed DEF where there is one,
    # else from the floorplan's netlist.
    counted = placed or design
    cells = 0
    flops = 0
    area = 0.0
    sized = 0
    sram = []
    for comp in design.components.values():
        master = library.macros.get(comp.master)
        if comp.master in blocks or master is None or not (master.kind or "").startswith("BLOCK"):
            continue
        if comp.master not in SRAM_MW:
            fail(f"no power figure for macro {comp.master}")
        sram.append((comp.name, comp.master, SRAM_MW[comp.master] + SRAM_VIEW_MW))
    for comp, master, flop in standard_cells(counted, library, blocks):
        cells += 1
        if master is not None:
            area += master.width * master.height
            sized += 1
        flops += flop
    if sized < 0.99 * cells:
        fail(f"{counted.path}: {cells - sized} of {cells} cells have no LEF")
    cell_um2 = area / sized if sized else CELL_UM2
    growth = growth_placed if placed else GROWTH_FLOORPLAN
    if cells_override:
        flops = round(flops * cells_override / cells) if cells else round(0.3 * cells_override)
        cells = cells_override
    elif cells < 100:
        fail(f"{counted.path} holds {cells} standard cells: give --cells for {design.name}")
    counts = (cells, flops)
    cells = cells * growth
    flops = flops * growth
    return {"cells": cells, "flops": flops, "logic_mw": logic_power(cells, flops), "sram": sram,
            "cell_um2": cell_um2, "counts": counts, "growth": growth, "source": os.path.basename(counted.path)}


def row_regions(design, rows):
    # Bands of the die across which the rows reach the same heights. The spine's
    # rows are the lowest, the ends' rows reach above and below them, and rows
    # cut short by a macro leave narrow bands that join their neighbours.
    edges = sorted({round(r[0], 4) for r in rows} | {round(r[2], 4) for r in rows})
    bands = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        over = [r for r in rows if r[0] <= middle <= r[2]]
        if over:
            bands.append([low, high, (min(r[1] for r in over), max(r[3] for r in over))])
    if not bands:
        fail(f"{design.path} has no rows")
    spine = min((b[2] for b in bands), key=lambda span: span[1] - span[0])
    merged = []
    for low, high, span in bands:
        end = span[0] < spine[0] - 1e-3 or span[1] > spine[1] + 1e-3
        if merged and merged[-1][3] == end:
            merged[-1][1] = high
            merged[-1][2] = (min(merged[-1][2][0], span[0]), max(merged[-1][2][1], span[1]))
        else:
            merged.append([low, high, span, end])
    if [b[3] for b in merged] != [True, False, True]:
        fail(f"{design.path}: the rows form " + ", ".join(
            f"{'an end' if b[3] else 'a spine'} from x {b[0]:.2f} to {b[1]:.2f}" for b in merged)
            + ", not a west end, a spine and an east end")
    # The outer bands reach the die edges, and neighbours meet halfway across a gap
    die = design.die
    regions = []
    for k, (name, band) in enumerate(zip(REGION_NAMES, merged)):
        x1 = die[0] if k == 0 else (merged[k - 1][1] + band[0]) / 2
        x2 = die[2] if k == len(merged) - 1 else (band[1] + merged[k + 1][0]) / 2
        regions.append((name, (x1, die[1], x2, die[3]), band[2]))
    return regions


def region_power(design, placed, library, blocks, regions, power):
    # Each region's share of the level's logic power, from where its placed cells stand
    if placed is None:
        fail(f"{design.name}: its row regions need the placed DEF (--placed {design.name}=DEF)")
    counts = {name: [0, 0] for name, _, _ in regions}
    for comp, master, flop in standard_cells(placed, library, blocks):
        if comp.x is None:
            fail(f"{placed.path}: cell {comp.name} is not placed")
        width = physdb.orient_size(comp.orient, master.width, master.height)[0] if master else 0.0
        middle = comp.x + width / 2
        for name, box, _ in regions:
            if box[0] <= middle < box[2] or (name == regions[-1][0] and middle >= box[0]):
                counts[name][0] += 1
                counts[name][1] += flop
                break
    total = logic_power(*power["counts"])
    shares = []
    for name, box, span in regions:
        cells, flops = counts[name]
        if cells == 0:
            fail(f"{placed.path}: the {name} region (x {box[0]:.2f} to {box[2]:.2f}) holds no placed cell")
        shares.append((name, box, span, cells, flops, logic_power(cells, flops) / total))
    return shares


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return max(w, 0.0) * max(h, 0.0)


class Sources:
    def __init__(self):
        self.nodes = []          # node lists (compact ids)
        self.weights = []        # share of the source's current at each node
        self.bound = []          # local bound, A
        self.group = []          # group path, leaf group first
        self.groups = {}         # name -> index
        self.caps = []
        self.expected = []       # what the group draws with its caps spread evenly
        self.parent = []

    def add_group(self, name, cap, parent, expected=None):
        self.groups[name] = len(self.caps)
        self.caps.append(cap)
        self.expected.append(cap if expected is None else expected)
        self.parent.append(self.groups[parent] if parent is not None else -1)

    def path(self, name):
        out = []
        g = self.groups[name]
        while g >= 0:
            out.append(g)
            g = self.parent[g]
        return out


def row_boxes(design, library, place):
    boxes = []
    for row in design.rows:
        if row["site"] not in library.sites:
            fail(f"no LEF for site {row['site']}")
        width, height = physdb.orient_size(row["orient"], *library.sites[row["site"]])
        x2 = row["x"] + (row["nx"] - 1) * row["sx"] + width
        y2 = row["y"] + (row["ny"] - 1) * row["sy"] + height
        xa, ya = place(row["x"], row["y"])
        xb, yb = place(x2, y2)
        boxes.append((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    if not boxes:
        fail(f"{design.path} has no rows")
    return boxes


def add_block_sources(sources, net, compact, owner, region, macros, rows, power, tile, volts, scale, die_group,
                      areas=None):
    logic_a = power["logic_mw"] * 1e-3 / volts * scale
    macro_a = {name: mw * 1e-3 / volts * scale for name, _, mw in power["sram"]}
    block = owner
    sources.add_group(block, logic_a + sum(macro_a.values()), die_group)
    sources.add_group(block + "/logic", logic_a, block)
    for name in macro_a:
        sources.add_group(block + "/" + name, macro_a[name], block)

    # row regions of the logic, each with its own cap inside the logic's
    if areas is None:
        areas = [(None, region, None, 0, 0, 1.0)]
    logic_groups = []
    for name, box, _, _, _, share in areas:
        if name is None:
            logic_groups.append(block + "/logic")
            continue
        logic_groups.append(block + "/logic/" + name)
        sources.add_group(logic_groups[-1], min(logic_a, REGION_MARGIN * share * logic_a), block + "/logic",
                          share * logic_a)

    density = HOT_SPOT * MAX_PACKING * logic_a / (power["cells"] * power["cell_um2"])

    def area_of(n):
        for k, (_, box, _, _, _, _) in enumerate(areas):
            if net.x[n] < box[2]:
                return k
        return len(areas) - 1

    def tile_of(n, box):
        last_x = max(int(math.ceil((box[2] - box[0]) / tile)) - 1, 0)
        last_y = max(int(math.ceil((box[3] - box[1]) / tile)) - 1, 0)
        tx = int((net.x[n] - box[0]) // tile)
        ty = int((net.y[n] - box[1]) // tile)
        return min(max(tx, 0), last_x), min(max(ty, 0), last_y)

    rails = {}
    pins = {}
    for n in range(len(net.layer)):
        if net.owner[n] != owner:
            continue
        tag = net.tag[n]
        if tag == "rail" and net.layer[n] == net.cell_layer:
            k = area_of(n)
            rails.setdefault((k,) + tile_of(n, areas[k][1]), []).append((compact[n], net.length[n]))
        elif tag.startswith("macro:"):
            name = tag.split(":")[1].split("/")[-1]
            pins.setdefault((name,) + tile_of(n, region), []).append((compact[n], net.length[n]))

    def add(members, bound, group):
        # macro pin strips that the grid misses are fed inside the macro, so they carry no load here
        members = [m for m in members if m[1] > 0]
        if not members:
            return
        ids, inverse = np.unique(np.array([m[0] for m in members]), return_inverse=True)
        weights = np.bincount(inverse, weights=np.array([m[1] for m in members]))
        if weights.sum() <= 0:
            return
        sources.nodes.append(ids)
        sources.weights.append(weights / weights.sum())
        sources.bound.append(bound)
        sources.group.append(sources.path(group))

    if not rails:
        fail(f"{owner}: no rails of {net.name} on {net.cell_layer}")
    for (k, tx, ty), members in sorted(rails.items()):
        box = areas[k][1]
        box = (box[0] + tx * tile, box[1] + ty * tile, min(box[0] + (tx + 1) * tile, box[2]),
               box[1] + (ty + 1) * tile)
        # the rows in the tile are where cells can go
        area = sum(overlap(box, r) for r in rows)
        if area > 0:
            add(members, density * area, logic_groups[k])
    for k, (name, box, _, _, _, _) in enumerate(areas):
        if name is not None and not any(key[0] == k for key in rails):
            fail(f"{owner}: the {name} region has no rails of {net.name}")
    totals = {}
    for (name, _, _), members in pins.items():
        totals[name] = totals.get(name, 0.0) + sum(m[1] for m in members)
    for name in macro_a:
        if not totals.get(name):
            fail(f"{owner}: macro {name} has no pin of {net.name} in the grid")
    for (name, tx, ty), members in sorted(pins.items()):
        share = sum(m[1] for m in members) / totals[name]
        add(members, min(1.0, MACRO_PIN_SPREAD * share) * macro_a[name], block + "/" + name)


# WORST CASE

def worst_case(responses, sources):
    # The caps are nested (tile in logic or macro, in block, in die), so the
    # feasible currents form a polymatroid. Filling each node's sources in order of
    # falling response up to every enclosing cap is then the LP optimum.
    bound = np.array(sources.bound, dtype=np.float64)
    depth = max(len(p) for p in sources.group)
    paths = np.array([p + [p[-1]] * (depth - len(p)) for p in sources.group])
    caps = np.array(sources.caps, dtype=np.float64)
    drops = np.zeros(responses.shape[0])
    chunk = 4096
    for start in range(0, responses.shape[0], chunk):
        r = responses[start:start + chunk].astype(np.float64)
        order = np.argsort(-r, axis=1)
        remaining = np.tile(caps, (r.shape[0], 1))
        rows = np.arange(r.shape[0])
        total = np.zeros(r.shape[0])
        for k in range(order.shape[1]):
            j = order[:, k]
            amount = bound[j].copy()
            for level in range(depth):
                amount = np.minimum(amount, remaining[rows, paths[j, level]])
            amount = np.maximum(amount, 0.0)
            for level in range(depth):
                g = paths[j, level]
                if level > 0:
                    same = paths[j, level] == paths[j, level - 1]
                    remaining[rows[~same], g[~same]] -= amount[~same]
                else:
                    remaining[rows, g] -= amount
            total += amount * r[rows, j]
        drops[start:start + chunk] = total
    return drops


def vertex(response, sources):
    # The greedy fill of worst_case for one node, as currents per source
    remaining = np.array(sources.caps, dtype=np.float64)
    amounts = np.zeros(len(sources.bound))
    for j in np.argsort(-response):
        path = sources.group[j]
        amount = min(sources.bound[j], remaining[path].min())
        if amount > 0:
            amounts[j] = amount
            remaining[path] -= amount
    return amounts


def uniform_drop(responses, sources):
    # Every cap drawn evenly over its sources, for comparison with the bound
    bound = np.array(sources.bound)
    share = np.ones(len(bound))
    leaves = {}
    for j, path in enumerate(sources.group):
        leaves.setdefault(path[0], []).append(j)
    for group, members in leaves.items():
        total = bound[members].sum()
        share[members] = sources.expected[group] * bound[members] / total if total > 0 else 0.0
    return responses.astype(np.float64) @ share


def lp_check(responses, sources, drops, count):
    from scipy.optimize import linprog
    m = len(sources.bound)
    rows = []
    caps = []
    for g, cap in enumerate(sources.caps):
        rows.append([1.0 if g in sources.group[j] else 0.0 for j in range(m)])
        caps.append(cap)
    worst = 0.0
    picks = np.argsort(-drops)[:count]
    for k in picks:
        result = linprog(-responses[k].astype(np.float64), A_ub=np.array(rows), b_ub=np.array(caps),
                         bounds=list(zip([0.0] * m, sources.bound)), method="highs")
        if result.status != 0:
            fail(f"LP check did not solve: {result.message}")
        worst = max(worst, abs(-result.fun - drops[k]) / max(drops[k], 1e-12))
    return worst


# WORST PATH

def trace_lines(matrix, where, position, factor, sources, response, start, free, netw, original_of, bound, scale):
    # Solve the grid under the worst-case currents of one node, then walk from
    # the node to a feed, each step to the neighbour that sends it the most
    # current, and give the drop of each stretch and each layer on the way.
    amounts = vertex(response.astype(np.float64), sources) * scale
    bound = bound * scale
    rhs = np.zeros(len(where))
    for j in np.nonzero(amounts)[0]:
        rhs[position[sources.nodes[j]]] += amounts[j] * sources.weights[j]
    drop = np.zeros(matrix.shape[0])
    drop[where] = factor.solve(rhs)

    steps = []
    node = int(start)
    while free[node]:
        column = slice(matrix.indptr[node], matrix.indptr[node + 1])
        others = matrix.indices[column]
        inflow = -matrix.data[column] * (drop[node] - drop[others])
        inflow[others == node] = 0.0
        best = int(np.argmax(inflow))
        if inflow[best] <= 0.0:
            break
        steps.append((int(others[best]), node, drop[node] - drop[others[best]], inflow[best]))
        node = int(others[best])
    steps.reverse()

    def where_is(c):
        k = original_of[c]
        return netw.layer[k], netw.x[k], netw.y[k], netw.owner[k]

    def kind(a, b):
        la, lb = where_is(a)[0], where_is(b)[0]
        if la == lb:
            return la
        low, high = sorted((la, lb), key=LAYER_ORDER.index)
        if LAYER_ORDER.index(high) - LAYER_ORDER.index(low) == 1:
            return "V" + low[1:]
        return f"{low}-{high}"

    stretches = []
    for up, down, volts, amps in steps:
        label = kind(up, down)
        owner = where_is(down)[3]
        if stretches and stretches[-1][0] == label and stretches[-1][1] == owner:
            stretch = stretches[-1]
            stretch[3] = down
            stretch[4] += volts
            stretch[6] = amps
        else:
            stretches.append([label, owner, up, down, volts, amps, amps])
    out = [f"    path: {drop[start] * 1e3:.2f} mV solved against the bound's {bound * 1e3:.2f} mV, "
           f"from the feed at {where_is(node)[0]} ({where_is(node)[1]:.2f}, {where_is(node)[2]:.2f})"]
    for label, owner, up, down, volts, first_amps, last_amps in stretches:
        _, x1, y1, _ = where_is(up)
        _, x2, y2, _ = where_is(down)
        length = abs(x2 - x1) + abs(y2 - y1)
        span = f"at ({x1:.2f}, {y1:.2f})" if length < 1e-3 else f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}), {length:.1f} um"
        out.append(f"      {label:6s} {owner:9s} {volts * 1e3:6.3f} mV  {first_amps * 1e3:7.3f} to {last_amps * 1e3:7.3f} mA  "
                   f"{span}")
    totals = {}
    for label, _, _, _, volts, _, _ in stretches:
        totals[label] = totals.get(label, 0.0) + volts
    share = ", ".join(f"{label} {volts * 1e3:.2f} mV ({100 * volts / max(drop[start], 1e-12):.0f}%)"
                      for label, volts in sorted(totals.items(), key=lambda item: -item[1]))
    out.append(f"    by layer: {share}")

    # where the worst-case current is drawn
    _, x0, y0, _ = where_is(start)
    near = {10.0: 0.0, 25.0: 0.0, 50.0: 0.0}
    for j in np.nonzero(amounts)[0]:
        xs = np.array([netw.x[original_of[c]] for c in sources.nodes[j]])
        ys = np.array([netw.y[original_of[c]] for c in sources.nodes[j]])
        distance = math.hypot(float(xs @ sources.weights[j]) - x0, float(ys @ sources.weights[j]) - y0)
        for radius in near:
            if distance <= radius:
                near[radius] += amounts[j]
    out.append(f"    currents: {amounts.sum() * 1e3:.1f} mA in all, " + ", ".join(
        f"{amps * 1e3:.1f} mA within {radius:g} um" for radius, amps in near.items()))
    return out


# FEEDS

def bump_points(design, net, wires, first, columns, rows):
    # One feed point on each M9 strap of the net where it crosses a site of the net.
    # A single point at the site's centre is less favourable than a feed along the strap.
    die = design.die
    x0 = (die[0] + die[2]) / 2 - (columns - 1) * BUMP_PITCH / 2
    y0 = (die[1] + die[3]) / 2 - (rows - 1) * BUMP_PITCH / 2
    points = []
    for col in range(columns):
        for row in range(rows):
            other = "VSS" if first == "VDD" else "VDD"
            site_net = first if (col + row) % 2 == 0 else other
            if site_net != net:
                continue
            cx, cy = x0 + col * BUMP_PITCH, y0 + row * BUMP_PITCH
            half = BUMP_SITE / 2
            found = 0
            for layer, x1, y1, x2, y2, width, owner, tag in wires:
                if layer != "M9" or x1 != x2 or owner != OWN:
                    continue
                if cx - half <= x1 <= cx + half and min(y1, y2) <= cy + half and max(y1, y2) >= cy - half:
                    points.append((layer, x1, min(max(cy, min(y1, y2)), max(y1, y2))))
                    found += 1
            if found == 0:
                fail(f"bump site ({cx:.1f}, {cy:.1f}) of {net} has no M9 strap of its net")
    return points


def site_count(die):
    columns = int(math.floor((die[2] - die[0] - BUMP_SITE) / BUMP_PITCH + 1e-9)) + 1
    rows = int(math.floor((die[3] - die[1] - BUMP_SITE) / BUMP_PITCH + 1e-9)) + 1
    return f"{columns}x{rows}"


def toml_points(path, net):
    import tomllib
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources", {}).get(net)
    if not sources:
        fail(f"{path} has no [power] sources for {net}")
    return [(layer, float(x), float(y)) for layer, x, y in sources]


def read_slice_estimate(path, nets):
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 3 and words[0] in nets and words[1] == "slice" and words[3] == "mV":
                    found[words[0]] = float(words[2]) * 1e-3
    except (OSError, ValueError) as error:
        fail(f"cannot read the slice's estimate {path}: {error}")
    missing = [net for net in nets if net not in found]
    if missing:
        fail(f"{path} has no slice line for {', '.join(missing)}")
    return found


def pin_feeds(design, net, netw, compact):
    shapes = []
    for pin in design.pins.values():
        if pin.net == net and pin.use in ("POWER", "GROUND"):
            shapes += pin.shapes
    if not shapes:
        fail(f"{design.path}: no supply pin of {net}")
    routing = [l for l in LAYER_ORDER if any(s[0] == l for s in shapes)]
    top = routing[-1]
    rects = [r for l, r in shapes if l == top]
    nodes = [n for n in range(len(netw.layer)) if netw.layer[n] == top and netw.owner[n] == OWN
             and any(r[0] - 1e-4 <= netw.x[n] <= r[2] + 1e-4 and r[1] - 1e-4 <= netw.y[n] <= r[3] + 1e-4
                     for r in rects)]
    if not nodes:
        fail(f"{design.path}: the pins of {net} on {top} touch no grid wire")
    return top, nodes


LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# MAIN

def load_library(lefs):
    library = physdb.Library()
    for path in lefs:
        library.read(path)
    if not library.layers:
        fail("no technology LEF read")
    return library


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("FLOW_HOME is not set and no --lef was given")
    base = os.path.join(home, "platforms", "asap7", "lef")
    paths = [os.path.join(base, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(base, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    paths += sorted(glob.glob(os.path.join(base, "fakeram*.lef")))
    return paths


def instance_transform(comp, die):
    width = die[2] - die[0]
    height = die[3] - die[1]

    def place(x, y):
        tx, ty = physdb.transform(comp.orient, width, height, x - die[0], y - die[1])
        return comp.x + tx, comp.y + ty
    return place


def solve(args):
    started = time.time()
    library = load_library(args.lef or default_lefs())
    design = physdb.Design(args.def_file)
    blocks = {}
    for item in args.block or []:
        master, _, path = item.partition("=")
        if not path:
            fail(f"--block wants MASTER=DEF, got '{item}'")
        blocks[master] = physdb.Design(path)
    volts = args.volts
    lines = []
    results = []

    cells_for = {}
    for item in args.cells or []:
        name, _, value = item.partition("=")
        cells_for[name] = int(value)
    global OWN
    OWN = design.name
    placed = {}
    for item in args.placed or []:
        name, _, path = item.partition("=")
        if not path:
            fail(f"--placed wants DESIGN=DEF, got '{item}'")
        placed[name] = physdb.Design(path, want=("COMPONENTS",))
        if placed[name].name != name:
            fail(f"{path} holds {placed[name].name}, not {name}")
    power = {OWN: block_power(design, library, blocks, cells_for.get(design.name), placed.get(design.name),
                              GROWTH_PLACED_TOP if args.level == "top" else GROWTH_PLACED)}
    block_designs = {}
    for comp in design.components.values():
        if comp.master in blocks:
            if comp.x is None:
                fail(f"{design.path}: block {comp.name} is not placed")
            block_designs[comp.name] = (comp, blocks[comp.master])
    for master, sub in blocks.items():
        power[master] = block_power(sub, library, {}, cells_for.get(sub.name), placed.get(sub.name))
        if not any(c.master == master for c in design.components.values()):
            fail(f"{design.path} has no instance of {master}")
    areas = None
    if args.level == "top":
        bands = row_regions(design, row_boxes(design, library, lambda x, y: (x, y)))
        areas = region_power(design, placed.get(OWN), library, blocks, bands, power[OWN])
    slice_estimate = read_slice_estimate(args.slice_estimate, args.nets) if args.slice_estimate else None

    for net in args.nets:
        geometry = Geometry()
        identity = lambda x, y: (x, y)  # noqa: E731
        macros = {OWN: geometry.add_design(design, library, net, OWN, identity, blocks)}
        rows = {OWN: row_boxes(design, library, identity)}
        regions = {OWN: design.die}
        for name, (comp, sub) in sorted(block_designs.items()):
            w = sub.die[2] - sub.die[0]
            h = sub.die[3] - sub.die[1]
            place = instance_transform(comp, sub.die)
            macros[name] = geometry.add_design(sub, library, net, name, place, {})
            rows[name] = row_boxes(sub, library, place)
            pw, ph = physdb.orient_size(comp.orient, w, h)
            regions[name] = (comp.x, comp.y, comp.x + pw, comp.y + ph)
        if args.level == "top":
            macros[OWN] = macros[OWN] + [(name, "block", regions[name]) for name in block_designs]
            if args.sources:
                points = toml_points(args.sources, net)
                feed_origin = f"[power] sources of {args.sources}"
            else:
                bump_columns, _, bump_rows = (args.bumps or site_count(design.die)).partition("x")
                if not (bump_columns.isdigit() and bump_rows.isdigit()):
                    fail(f"--bumps wants COLUMNSxROWS, got '{args.bumps}'")
                points = bump_points(design, net, geometry.wires, args.first_bump, int(bump_columns), int(bump_rows))
                feed_origin = (f"{bump_columns} x {bump_rows} bump sites at {BUMP_PITCH:.0f} um, "
                               f"{args.first_bump} at the south-west one")
        else:
            points = []
            feed_origin = "block pins on their top layer"
        netw, feed_nodes = build_network(geometry, points, args.rail_step)
        netw.name = net
        rail_layers = sorted({netw.layer[n] for n in range(len(netw.layer)) if netw.tag[n] == "rail"},
                             key=LAYER_ORDER.index)
        if not rail_layers:
            fail(f"{net}: the DEF has no FOLLOWPIN rails")
        netw.cell_layer = rail_layers[0]
        matrix, compact = conductance(netw)
        if args.level == "top":
            fixed = np.unique(compact[np.array(feed_nodes)])
        else:
            pin_layer, pins = pin_feeds(design, net, netw, compact)
            fixed = np.unique(compact[np.array(pins)])
        n = matrix.shape[0]

        # floating parts of the grid
        free = np.ones(n, dtype=bool)
        free[fixed] = False
        count, label = csgraph.connected_components(matrix != 0, directed=False)
        fed = np.zeros(count, dtype=bool)
        fed[label[fixed]] = True
        reached = fed[label]
        dangling = [k for k in range(len(netw.layer)) if netw.tag[k] == "rail" and netw.layer[k] == netw.cell_layer
                    and not reached[compact[k]]]
        if dangling:
            k = dangling[0]
            fail(f"{net}: {len(dangling)} rail nodes are not connected to a feed, "
                 f"first on {netw.layer[k]} at ({netw.x[k]:.3f}, {netw.y[k]:.3f})")
        strays = [k for k in range(len(netw.layer)) if netw.tag[k].startswith("macro:") and not reached[compact[k]]]
        for k in strays:
            netw.length[k] = 0.0

        # current sources
        sources = Sources()
        scale = PEAK_SCALE if args.level == "top" else 1.0
        die_cap = 0.0
        owners = [OWN] + sorted(block_designs)
        for owner in owners:
            p = power[OWN] if owner == OWN else power[block_designs[owner][0].master]
            die_cap += (p["logic_mw"] + sum(m[2] for m in p["sram"])) * 1e-3 / volts * scale
        sources.add_group("die", die_cap, None)
        for owner in owners:
            p = power[OWN] if owner == OWN else power[block_designs[owner][0].master]
            tile = args.tile if owner == OWN else args.block_tile
            add_block_sources(sources, netw, compact, owner, regions[owner], macros[owner], rows[owner], p, tile,
                              volts, scale, "die", areas if owner == OWN else None)

        live = free & reached
        where = np.nonzero(live)[0]
        position = -np.ones(n, dtype=np.int64)
        position[where] = np.arange(len(where))
        reduced = matrix[where][:, where].tocsc()
        factor = splinalg.splu(reduced, permc_spec="COLAMD")

        # observed nodes: cells (rails and macro pins) and, at the top, the blocks' pins
        original_of = np.zeros(n, dtype=np.int64)
        original_of[compact] = np.arange(len(compact))
        cell_nodes = set()
        block_pin_nodes = {}
        for k in range(len(netw.layer)):
            c = compact[k]
            if not live[c]:
                continue
            if (netw.tag[k] == "rail" and netw.layer[k] == netw.cell_layer) or netw.tag[k].startswith("macro:"):
                cell_nodes.add(c)
        if args.level == "top":
            for name, (comp, sub) in block_designs.items():
                place = instance_transform(comp, sub.die)
                shapes = [s for p in sub.pins.values() if p.net == net and p.use in ("POWER", "GROUND")
                          for s in p.shapes]
                if not shapes:
                    fail(f"{sub.path}: no supply pin of {net}")
                top_layer = max((s[0] for s in shapes), key=LAYER_ORDER.index)
                rects = []
                for layer, r in shapes:
                    if layer == top_layer:
                        xa, ya = place(r[0], r[1])
                        xb, yb = place(r[2], r[3])
                        rects.append((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
                for k in range(len(netw.layer)):
                    if netw.owner[k] != name or netw.layer[k] != top_layer or not live[compact[k]]:
                        continue
                    if any(r[0] - 1e-4 <= netw.x[k] <= r[2] + 1e-4 and r[1] - 1e-4 <= netw.y[k] <= r[3] + 1e-4
                           for r in rects):
                        block_pin_nodes[compact[k]] = name
                if name not in block_pin_nodes.values():
                    fail(f"{name}: no grid node on its {net} pins")
        observed = np.array(sorted(cell_nodes | set(block_pin_nodes)), dtype=np.int64)
        obs_pos = position[observed]

        m = len(sources.nodes)
        responses = np.zeros((len(observed), m), dtype=np.float32)
        batch = 64
        for start in range(0, m, batch):
            stop = min(start + batch, m)
            rhs = np.zeros((len(where), stop - start))
            for j in range(start, stop):
                nodes = sources.nodes[j]
                rhs[position[nodes], j - start] += sources.weights[j]
            solution = factor.solve(rhs)
            responses[:, start:stop] = solution[obs_pos, :]
        drops = worst_case(responses, sources)
        uniform = uniform_drop(responses, sources)
        lp_error = lp_check(responses, sources, drops, args.lp_check) if args.lp_check else None

        def describe(index):
            c = observed[index]
            k = original_of[c]
            owner = netw.owner[k]
            kind = "macro pin" if netw.tag[k].startswith("macro:") else netw.layer[k]
            if netw.tag[k].startswith("macro:"):
                kind = "pin of " + netw.tag[k].split(":")[1]
            return f"{owner}, {kind} at ({netw.x[k]:.1f}, {netw.y[k]:.1f})"

        pin_of = np.array([block_pin_nodes.get(c, "") for c in observed])
        is_block_pin = pin_of != ""
        owner_of = np.array([netw.owner[original_of[c]] for c in observed])
        owner_top = owner_of == OWN

        def worst(mask, what):
            if not mask.any():
                fail(f"{net}: nothing observed for the {what}")
            return np.nonzero(mask)[0][np.argmax(drops[mask])]

        # Each line: name, figure (V), limit, what it covers, worst index, notes
        checks = []
        if args.level == "slice":
            mask = np.ones(len(observed), bool)
            index = worst(mask, "slice")
            checks.append(("slice", drops[index], LIMIT_SLICE, "M6 pins to cells, at peak", index,
                           [f"{uniform[mask].max() * 1e3:.2f} mV with even currents"]))
        else:
            mask = is_block_pin
            index = worst(mask, "slices' pins")
            checks.append(("top-pins", drops[index] / PEAK_SCALE, LIMIT_TOP,
                           "top grid, bumps to the slices' M6 pins, at peak", index,
                           [f"{uniform[mask].max() / PEAK_SCALE * 1e3:.2f} mV with even currents"]))
            mask = owner_top & ~is_block_pin
            index = worst(mask, "top's cells")
            top_cells = drops[index]
            checks.append(("top-cells", top_cells / PEAK_SCALE, LIMIT_TOP,
                           "top grid, bumps to the top's cells, at peak", index,
                           [f"{uniform[mask].max() / PEAK_SCALE * 1e3:.2f} mV with even currents"]))

            # A slice cell sees the top grid's drop at its own slice's pins plus the
            # slice's. Both the flat solution and that sum with the slice's own
            # estimate are worked out, and the larger counts.
            mask = ~owner_top & ~is_block_pin
            index = worst(mask, "slices' cells")
            figure = drops[index]
            notes = [f"flat {drops[index] * 1e3:.2f} mV"]
            if args.slice_estimate:
                own = slice_estimate[net] * PEAK_SCALE
                best = None
                for name in sorted(block_designs):
                    at_pins = drops[pin_of == name].max()
                    if best is None or at_pins > best[1]:
                        best = (name, at_pins)
                notes.append(f"{best[0]}'s pins {best[1] * 1e3:.2f} mV plus the slice's own estimate "
                             f"{own * 1e3:.2f} mV, {(best[1] + own) * 1e3:.2f} mV")
                figure = max(figure, best[1] + own)
            notes.append(f"{uniform[mask].max() * 1e3:.2f} mV flat with even currents")
            checks.append(("slice-cells", figure, LIMIT_TOTAL,
                           f"top grid and slice, bumps to the slices' cells, at {PEAK_SCALE:g} x peak", index, notes))
            slice_cells = figure
            index = checks[1][4] if top_cells >= slice_cells else index
            checks.append(("total", max(top_cells, slice_cells), LIMIT_TOTAL,
                           f"worst of every cell, at {PEAK_SCALE:g} x peak", index,
                           ["the top's cells" if top_cells >= slice_cells else "the slices' cells"]))

        for name, drop, limit, what, index, notes in checks:
            pct = 100.0 * drop / volts
            verdict = "PASS" if pct <= limit else "FAIL"
            results.append(verdict)
            lines.append(f"{net:4s} {name:11s} {drop * 1e3:7.2f} mV {pct:6.3f}% limit {limit:.1f}%  {verdict}  "
                         f"({what}; worst at {describe(index)}; " + "; ".join(notes) + ")")
            if args.trace and name != "total":
                scale_back = 1.0 if limit == LIMIT_TOTAL or args.level == "slice" else 1.0 / PEAK_SCALE
                lines += trace_lines(matrix, where, position, factor, sources, responses[index], observed[index],
                                     free, netw, original_of, drops[index], scale_back)
        for point in args.trace_at or []:
            try:
                x, y = (float(v) for v in point.split(","))
            except ValueError:
                fail(f"--trace-at wants X,Y in um, got '{point}'")
            cells = np.nonzero(~is_block_pin)[0]
            xs = np.array([netw.x[original_of[c]] for c in observed[cells]])
            ys = np.array([netw.y[original_of[c]] for c in observed[cells]])
            index = cells[np.argmin(np.hypot(xs - x, ys - y))]
            scale_back = 1.0 if args.level == "slice" else 1.0 / PEAK_SCALE
            lines.append(f"{net:4s} at ({x:g}, {y:g}): {drops[index] * scale_back * 1e3:.2f} mV "
                         f"{100 * drops[index] * scale_back / volts:.3f}% at peak, at {describe(index)}")
            lines += trace_lines(matrix, where, position, factor, sources, responses[index], observed[index],
                                 free, netw, original_of, drops[index], scale_back)
        info = (f"{net}: {len(netw.layer)} nodes ({n} after joins, {len(where)} solved, "
                f"{len(strays)} macro pin nodes off the grid), "
                f"{len(sources.nodes)} current sources, {len(observed)} observed, feeds: {feed_origin} "
                f"({len(fixed)} nodes)")
        if lp_error is not None:
            info += f", LP check on {args.lp_check} nodes within {lp_error * 100:.4f}%"
        lines.append("  " + info)

    header = [f"Floorplan IR estimate of {design.name} ({args.level}), {os.path.basename(design.path)}",
              f"Supply {volts:.2f} V, tiles {args.tile:g} um (blocks {args.block_tile:g} um), rail step {args.rail_step:g} um",
              "Currents are peak power over the SS supply; sign-off takes the same power at its typical "
              "supply, so these currents are the larger.",
              f"Tile bound {HOT_SPOT:g} x the block's mean power per cell area at {100 * MAX_PACKING:.0f}% packing, "
              f"macro tiles {MACRO_PIN_SPREAD:g} x their share, caps per macro, block and die",
              "Sheet resistance (ohm/sq): " + ", ".join(f"{k} {v:.3f}" for k, v in OHM_PER_SQUARE.items()),
              "Via resistance (ohm/cut): " + ", ".join(f"{k} {v:g}" for k, v in OHM_PER_CUT.items()),
              f"Logic energy at peak: {FLOP_CLOCK_FJ:g} fJ a flop and cycle, {TREE_FJ:g} fJ a flop for the clock tree, "
              f"{TOGGLE_FJ:g} fJ a gate output transition at {ACTIVITY:g} transitions a cycle, {LEAKAGE_NW:g} nW "
              f"leakage a cell, at {CLOCK_GHZ:g} GHz",
              f"SRAM power: the specified figure plus {SRAM_VIEW_MW:.2f} mW of clock and leakage from its view",
              *([] if areas is None else [
                  f"Row regions of {OWN}, each capped at {REGION_MARGIN:g} x its share of the logic: " + ", ".join(
                      f"{name} x {box[0]:.2f} to {box[2]:.2f} (rows y {span[0]:.2f} to {span[1]:.2f}, {cells} cells, "
                      f"{flops} flops, {100 * share:.1f}%)" for name, box, span, cells, flops, share in areas)]),
              *([] if slice_estimate is None else [
                  f"Slice's own estimate ({args.slice_estimate}): " + ", ".join(
                      f"{net} {mv * 1e3:.2f} mV" for net, mv in slice_estimate.items())]),
              "Cells counted: " + ", ".join(
                  f"{name} {p['counts'][0]} cells and {p['counts'][1]} flops in {p['source']}, times {p['growth']:g} "
                  f"for growth, mean cell area {p['cell_um2']:.3f} um2" for name, p in power.items()),
              "Peak power per level (mW): " + ", ".join(
                  f"{name} {p['logic_mw']:.1f} logic ({p['cells']:.0f} cells, {p['flops']:.0f} flops) + "
                  f"{sum(s[2] for s in p['sram']):.1f} SRAM" for name, p in power.items()),
              ""]
    verdict = "PASS" if results and all(r == "PASS" for r in results) else "FAIL"
    footer = ["", f"IR ESTIMATE {verdict} ({time.time() - started:.0f} s)"]
    return header + lines + footer, verdict


def main():
    parser = argparse.ArgumentParser(description="Worst-case static IR drop of a floorplan grid")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF of the level")
    parser.add_argument("--block", action="append", help="MASTER=DEF of a hardened block, flattened in")
    parser.add_argument("--lef", action="append", help="technology and macro LEFs (default: the platform's)")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources are the feed points")
    parser.add_argument("--bumps", help="bump sites, COLUMNSxROWS, centred on the die (default: as many as "
                        "lie wholly on it, as the grid stage places them)")
    parser.add_argument("--first-bump", choices=("VDD", "VSS"), default="VDD",
                        help="net of the south-west bump site, the checkerboard following from it")
    parser.add_argument("--cells", action="append", help="DESIGN=N cell count where the DEF has none yet")
    parser.add_argument("--placed", action="append", help="DESIGN=DEF placed DEF whose cells are counted")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--tile", type=float, default=8.0)
    parser.add_argument("--block-tile", type=float, default=8.0)
    parser.add_argument("--rail-step", type=float, default=1.0)
    parser.add_argument("--lp-check", type=int, default=0, help="verify the greedy bound by LP on N nodes")
    parser.add_argument("--slice-estimate", help="the slice's own report, added to the top grid at its pins")
    parser.add_argument("--trace", action="store_true",
                        help="give the drop of each stretch and layer on the path to each worst point")
    parser.add_argument("--trace-at", action="append", metavar="X,Y",
                        help="the same for the cell nearest this point (um)")
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()
    try:
        lines, verdict = solve(args)
    except (EstimateError, physdb.LayoutError) as error:
        lines, verdict = [f"IR ESTIMATE FAIL: {error}"], "FAIL"
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
