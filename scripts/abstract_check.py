#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402
import physdb  # noqa: E402

# TOLERANCE
# A view may differ from flat timing by at most 5 ps at any point of a judged
# table. The top's ECO repairs hold with 5 ps of margin to cover the
# difference between timing through the slices' views and flat timing, and a
# view that is further off could hide a hold miss that this margin does not
# cover.
TOLERANCE_PS = 5.0

# Checks of the clock pin on itself (minimum period and pulse width) and
# output slews are listed but not judged: the chip's timing does not add
# them to any path.
JUDGED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TABLES = JUDGED_TABLES + ("rise_transition", "fall_transition")
UNJUDGED_TYPES = ("min_pulse_width", "minimum_period")
AXES = {"input_net_transition": ("slew", "ps"), "related_pin_transition": ("clock slew", "ps"),
        "constrained_pin_transition": ("data slew", "ps"), "total_output_net_capacitance": ("load", "fF")}

OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
PLACE_UM = 0.0005


class CheckError(Exception):
    pass


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise CheckError(f"{path}: cannot read Liberty near '{name} {tokens[position]}'")

    root = Group("file", [])
    try:
        body(root)
    except IndexError:
        raise CheckError(f"{path}: Liberty ends early")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values          # rows over index_1, columns over index_2

    def points(self):
        if not self.variables:
            yield {}, self.values[0][0]
            return
        first = self.indices[0]
        second = self.indices[1] if len(self.indices) > 1 else [None]
        for i, a in enumerate(first):
            for j, b in enumerate(second):
                point = {self.variables[0]: a}
                if b is not None:
                    point[self.variables[1]] = b
                yield point, self.values[i][j]

    def at(self, point):
        # Linear in each variable, extended beyond the ends, as timers read tables.
        if not self.variables:
            return self.values[0][0]

        def span(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            k = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return k, k + 1, (value - axis[k]) / (axis[k + 1] - axis[k])

        coordinates = []
        for variable, axis in zip(self.variables, self.indices):
            if variable not in point:
                raise CheckError(f"table over {variable} has no value for it")
            coordinates.append(span(axis, point[variable]))
        if len(coordinates) == 1:
            low, high, t = coordinates[0]
            return self.values[low][0] * (1 - t) + self.values[high][0] * t
        (i0, i1, t), (j0, j1, u) = coordinates
        row0 = self.values[i0][j0] * (1 - u) + self.values[i0][j1] * u
        row1 = self.values[i1][j0] * (1 - u) + self.values[i1][j1] * u
        return row0 * (1 - t) + row1 * t


def numbers(values):
    return [float(v) for item in values for v in item.replace(",", " ").split()]


def read_table(group, templates, where):
    template = group.args[0] if group.args else "scalar"
    variables, indices = templates.get(template, ([], []))
    if template != "scalar" and template not in templates:
        raise CheckError(f"{where}: unknown table template {template}")
    indices = [numbers(group.attributes[f"index_{n + 1}"]) if f"index_{n + 1}" in group.attributes
               else axis for n, axis in enumerate(indices)]
    rows = [numbers([row]) for row in group.attributes.get("values", [])]
    if not rows:
        raise CheckError(f"{where}: table without values")
    if not variables:
        return Table([], [], [[rows[0][0]]])
    if len(variables) == 1:
        flat = [v for row in rows for v in row]
        return Table(variables, indices, [[v] for v in flat])
    return Table(variables, indices, rows)


def read_view(path):
    library = parse_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3)
                     if f"variable_{n}" in template.attributes]
        indices = [numbers(template.attributes[f"index_{n}"]) for n in (1, 2, 3)
                   if f"index_{n}" in template.attributes]
        templates[template.args[0]] = (variables, indices)
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell")
    pins = {}
    arcs = {}
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups += bus.find("pin")
    for pin in groups:
        name = pin.args[0]
        pins[name] = (pin.attributes.get("direction"), float(pin.attributes.get("capacitance", "0")))
        seen = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            # The early group of a delay carries an sdf_cond.
            side = "early" if "sdf_cond" in timing.attributes or kind.startswith("min_") else "late"
            if kind.startswith("hold") or kind.startswith("removal"):
                side = "early"
            for table in TABLES:
                for group in timing.find(table):
                    key = (name, related, kind, side, table)
                    seen[key] = seen.get(key, 0) + 1
                    if seen[key] > 1:
                        key = key + (seen[key],)
                    arcs[key] = read_table(group, templates, f"{path} pin {name} {kind}")
    if not pins:
        raise CheckError(f"{path}: the cell has no pins")
    return library.args[0] if library.args else "", pins, arcs


def point_text(variable, amount):
    label, unit = AXES.get(variable, (variable, ""))
    return f"{label} {amount:g} {unit}".rstrip()


def arc_class(key):
    name, related, kind, side, table = key[:5]
    bare = re.sub(r"\[\d+\]$", "", name)
    if kind in UNJUDGED_TYPES:
        return f"{kind} of {name}", False
    if kind.endswith("clock_tree_path"):
        return f"insertion delay of {name}, {'min' if kind.startswith('min') else 'max'}", table in JUDGED_TABLES
    if kind.startswith(("setup", "hold", "recovery", "removal")):
        return f"input {kind.split('_')[0]} to {related}", True
    if kind in ("rising_edge", "falling_edge"):
        judged = table in JUDGED_TABLES
        return f"{related} to output, {side}{'' if judged else ', slew'}", judged
    return f"input to output, {side} ({bare})", table in JUDGED_TABLES


def compare_views(view_path, flat_path, tolerance, direct_path=None):
    view_name, view_pins, view_arcs = read_view(view_path)
    flat_name, flat_pins, flat_arcs = read_view(flat_path)
    failures = []
    lines = [f"View  {view_path} ({view_name})", f"Flat  {flat_path} ({flat_name})",
             f"Tolerance {tolerance:g} ps on every judged arc, at every point of the view's tables", ""]

    missing_pins = sorted(set(flat_pins) - set(view_pins))
    extra_pins = sorted(set(view_pins) - set(flat_pins))
    if missing_pins or extra_pins:
        failures.append(f"pins: {len(missing_pins)} missing from the view ({', '.join(missing_pins[:5])}), "
                        f"{len(extra_pins)} not in flat ({', '.join(extra_pins[:5])})")
    turned = [name for name in view_pins if name in flat_pins and view_pins[name][0] != flat_pins[name][0]]
    if turned:
        failures.append(f"pins: {len(turned)} with another direction ({', '.join(turned[:5])})")

    only_view = sorted(set(view_arcs) - set(flat_arcs))
    only_flat = sorted(set(flat_arcs) - set(view_arcs))
    for title, keys in (("in the view only", only_view), ("in flat timing only", only_flat)):
        if keys:
            shown = ", ".join(f"{k[0]} {k[2]} {k[3]} from {k[1] or '-'}" for k in keys[:5])
            failures.append(f"arcs: {len(keys)} {title}: {shown}")

    classes = {}
    for key in sorted(set(view_arcs) & set(flat_arcs)):
        title, judged = arc_class(key)
        entry = classes.setdefault(title, {"judged": judged, "arcs": 0, "worst": None})
        entry["arcs"] += 1
        view_table = view_arcs[key]
        flat_table = flat_arcs[key]
        for point, value in view_table.points():
            difference = value - flat_table.at(point)
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, key[0], key[4], point, value)
    if not classes:
        failures.append("arcs: no arc is in both views")

    lines.append(f"{'class':<44} {'arcs':>6} {'view - flat ps':>15}  {'judged':<7} worst pin, table, point")
    for title in sorted(classes):
        entry = classes[title]
        difference, pin, table, point, value = entry["worst"]
        where = ", ".join(point_text(variable, amount) for variable, amount in point.items())
        verdict = "yes" if entry["judged"] else "no"
        lines.append(f"{title:<44} {entry['arcs']:>6} {difference:>+15.2f}  {verdict:<7} "
                     f"{pin}, {table}{', ' + where if where else ''} (view {value:.2f})")
        if entry["judged"] and abs(difference) > tolerance:
            failures.append(f"{title}: {pin} differs by {difference:+.2f} ps ({table}{', ' + where if where else ''}), "
                            f"over {tolerance:g} ps")
    if direct_path:
        lines.append("")
        lines += compare_direct(direct_path, view_arcs, flat_arcs, tolerance, failures)
    capacitance = max((abs(view_pins[n][1] - flat_pins[n][1]), n) for n in view_pins if n in flat_pins)
    lines.append(f"\nLargest pin capacitance difference {capacitance[0]:.3f} fF ({capacitance[1]}), not judged")
    return lines, failures


def compare_direct(path, view_arcs, flat_arcs, tolerance, failures):
    # Insertion delays taken straight from flat timing, against the views at an ideal clock edge
    lines = [f"{'insertion delay, direct from flat timing':<44} {'ps':>8} {'view - direct':>14} "
             f"{'flat view - direct':>19}"]
    try:
        with open(path) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise CheckError(f"{path} is empty")
    for row in rows:
        if len(row) != 4 or row[0] != "insertion" or row[2] not in ("max", "min"):
            raise CheckError(f"{path}: cannot read '{' '.join(row)}'")
        port, side, direct = row[1], row[2], float(row[3])
        key = (port, "", f"{side}_clock_tree_path", "late" if side == "max" else "early", "cell_rise")
        if key not in view_arcs or key not in flat_arcs:
            failures.append(f"insertion delay of {port}, {side}: not in both views")
            continue
        point = {"input_net_transition": 0.0}
        view_difference = view_arcs[key].at(point) - direct
        flat_difference = flat_arcs[key].at(point) - direct
        lines.append(f"{port + ', ' + side:<44} {direct:>8.2f} {view_difference:>+14.2f} {flat_difference:>+19.2f}")
        for title, difference in (("view", view_difference), ("flat view", flat_difference)):
            if abs(difference) > tolerance:
                failures.append(f"insertion delay of {port}, {side}: the {title} differs from flat timing "
                                f"by {difference:+.2f} ps, over {tolerance:g} ps")
    return lines


# LEF AGAINST THE ROUTED DEF

def read_obstructions(path, macro_name):
    toks = physdb.tokens(physdb.read_text(path))
    found = {}
    start = None
    for i in range(len(toks) - 1):
        if toks[i] == "MACRO" and toks[i + 1] == macro_name:
            start = i
            break
    if start is None:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    end = physdb.find_end(toks, start + 2, macro_name, path)
    i = start
    while i < end:
        if toks[i] == "OBS":
            layer = None
            i += 1
            while toks[i] != "END":
                if toks[i] == "LAYER":
                    layer = toks[i + 1]
                elif toks[i] == "RECT":
                    values = []
                    j = i + 1
                    while toks[j] != ";":
                        if toks[j] != "MASK":
                            values.append(float(toks[j]))
                        j += 1
                    found.setdefault(layer, []).append(tuple(values[-4:]))
                i += 1
        i += 1
    return found


def side_of(rect, die):
    edges = {"west": abs(rect[0] - die[0]), "east": abs(rect[2] - die[2]),
             "south": abs(rect[1] - die[1]), "north": abs(rect[3] - die[3])}
    side, distance = min(edges.items(), key=lambda item: item[1])
    return side if distance < PLACE_UM else "inside"


def contains(outer, inner):
    return (outer[0] - PLACE_UM <= inner[0] and outer[1] - PLACE_UM <= inner[1]
            and inner[2] <= outer[2] + PLACE_UM and inner[3] <= outer[3] + PLACE_UM)


def compare_abstract(lef_path, def_path, name):
    library = physdb.Library()
    library.read(lef_path)
    if name not in library.macros:
        raise CheckError(f"{lef_path}: no MACRO {name}")
    macro = library.macros[name]
    design = physdb.Design(def_path, want=("PINS", "SPECIALNETS"))
    die = design.die
    failures = []
    lines = [f"LEF  {lef_path}", f"DEF  {def_path}", ""]

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"outline: LEF {macro.width} x {macro.height} um, DEF {width:.3f} x {height:.3f} um")
    if macro.width is None or abs(macro.width - width) > PLACE_UM or abs(macro.height - height) > PLACE_UM:
        failures.append(f"outline: LEF {macro.width} x {macro.height} um against the DEF's "
                        f"{width:.3f} x {height:.3f} um")

    # Signal pins
    supplies = {pin for pin, entry in macro.pins.items() if entry.use in ("POWER", "GROUND")}
    lef_signals = {pin: entry for pin, entry in macro.pins.items() if pin not in supplies}
    def_signals = {pin: entry for pin, entry in design.pins.items() if entry.use not in ("POWER", "GROUND")}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    if missing or extra:
        failures.append(f"pin names: {len(missing)} DEF pins not in the LEF ({', '.join(missing[:5])}), "
                        f"{len(extra)} LEF pins not in the DEF ({', '.join(extra[:5])})")
    sides = {}
    problems = {"layer": [], "place": [], "side": [], "direction": []}
    for pin in sorted(set(def_signals) & set(lef_signals)):
        def_shapes = sorted(def_signals[pin].shapes)
        lef_shapes = sorted((layer, (r[0] + die[0], r[1] + die[1], r[2] + die[0], r[3] + die[1]))
                            for layer, r in lef_signals[pin].shapes)
        if [s[0] for s in def_shapes] != [s[0] for s in lef_shapes]:
            problems["layer"].append(f"{pin} ({'/'.join(s[0] for s in lef_shapes)} against "
                                     f"{'/'.join(s[0] for s in def_shapes)})")
        elif any(max(abs(a - b) for a, b in zip(d[1], l[1])) > PLACE_UM for d, l in zip(def_shapes, lef_shapes)):
            moved = max(max(abs(a - b) for a, b in zip(d[1], l[1])) for d, l in zip(def_shapes, lef_shapes))
            problems["place"].append(f"{pin} (moved {moved:.3f} um)")
        def_side = {side_of(rect, die) for _, rect in def_shapes}
        lef_side = {side_of(rect, die) for _, rect in lef_shapes}
        if def_side != lef_side:
            problems["side"].append(f"{pin} ({'/'.join(sorted(lef_side))} against {'/'.join(sorted(def_side))})")
        if (lef_signals[pin].direction or "").upper() != (def_signals[pin].direction or "").upper():
            problems["direction"].append(pin)
        for side in lef_side:
            sides[side] = sides.get(side, 0) + 1
    lines.append("signal pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    for kind, names in problems.items():
        if names:
            failures.append(f"pin {kind}: {len(names)} pins differ, {', '.join(names[:5])}")
    if "inside" in sides:
        failures.append(f"pin side: {sides['inside']} pins are not on an edge of the die")

    # Obstructions
    obstructions = read_obstructions(lef_path, name)
    outline = (0.0, 0.0, width, height)
    closed = [layer for layer in OBSTRUCTED_LAYERS
              if any(contains(rect, outline) for rect in obstructions.get(layer, []))]
    open_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in closed]
    lines.append(f"obstructions: closed over the die on {', '.join(closed) or 'none'}; "
                 f"also on {', '.join(sorted(set(obstructions) - set(OBSTRUCTED_LAYERS))) or 'nothing else'}")
    if open_layers:
        failures.append(f"obstructions: {', '.join(open_layers)} not closed over the whole die")

    # Supply pins
    columns, rows, sites = bump_sources.sites(die, bump_sources.BUMP_PITCH, bump_sources.BUMP_SITE)
    half = bump_sources.BUMP_SITE / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(net)
        if pin is None or pin.use != use:
            failures.append(f"supply pins: no {net} pin with USE {use}")
            continue
        straps = [(w.x1 - w.width / 2, min(w.y1, w.y2), w.x1 + w.width / 2, max(w.y1, w.y2))
                  for w in design.special_wires if w.net == net and w.layer == SUPPLY_LAYER and w.x1 == w.x2]
        net_sites = [(x, y) for site_net, x, y in sites if site_net == net]
        covered = set()
        loose = []
        for layer, r in pin.shapes:
            rect = (r[0] + die[0], r[1] + die[1], r[2] + die[0], r[3] + die[1])
            # A strap belongs to a site when its centre line runs through the square.
            centre = (rect[0] + rect[2]) / 2
            site = [(x, y) for x, y in net_sites
                    if abs(centre - x) <= half and contains((x - half, y - half, x + half, y + half),
                                                            (centre, rect[1], centre, rect[3]))]
            if layer != SUPPLY_LAYER or not site or not any(contains(strap, rect) for strap in straps):
                loose.append(f"{layer} ({rect[0]:.3f}, {rect[1]:.3f})")
            covered.update(site)
        bare = [f"({x:.3f}, {y:.3f})" for x, y in net_sites if (x, y) not in covered]
        lines.append(f"supply pin {net}: {len(pin.shapes)} {SUPPLY_LAYER} shapes at "
                     f"{len(covered)} of {len(net_sites)} bump sites")
        if loose:
            failures.append(f"supply pins: {len(loose)} {net} shapes are not on a {SUPPLY_LAYER} strap of {net} "
                            f"inside one of its bump sites, {', '.join(loose[:3])}")
        if bare:
            failures.append(f"supply pins: {len(bare)} {net} bump sites have no pin shape, {', '.join(bare[:3])}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against flat timing and the routed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="a Liberty view against the flat view of the same corner")
    timing.add_argument("--view", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    timing.add_argument("--report")
    abstract = commands.add_parser("lef", help="the LEF abstract against the routed DEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--name", default="hsb_top")
    abstract.add_argument("--report")
    args = parser.parse_args()

    title = f"ABSTRACT {'TIMING' if args.command == 'timing' else 'LEF'}"
    try:
        if args.command == "timing":
            direct = args.flat + ".direct"
            lines, failures = compare_views(args.view, args.flat, args.tolerance, direct)
            title += f" {os.path.basename(args.view)}"
        else:
            lines, failures = compare_abstract(args.lef, args.def_file, args.name)
    except (CheckError, physdb.LayoutError, ValueError, KeyError, IndexError) as error:
        lines, failures = [], [f"cannot check: {error}"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{title} {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
