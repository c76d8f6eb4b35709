#!/usr/bin/env python3
import argparse
import os
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402
import physdb  # noqa: E402

MESH_LAYERS = ("M7", "M8", "M9")
NETS = ("VDD", "VSS")
ROW_NAMES = "ABCDEFGHJKLMNPRTUVWY"


def straps(design, layer, net):
    # (centre, width, low, high) of each straight strap, with the centre across the strap
    found = []
    for wire in design.special_wires:
        if wire.net != net or wire.layer != layer or wire.shape == "FOLLOWPIN":
            continue
        if wire.x1 == wire.x2:
            found.append((wire.x1, wire.width, min(wire.y1, wire.y2), max(wire.y1, wire.y2), "vertical"))
        elif wire.y1 == wire.y2:
            found.append((wire.y1, wire.width, min(wire.x1, wire.x2), max(wire.x1, wire.x2), "horizontal"))
    return found


def mesh_rows(design):
    rows = []
    for layer in MESH_LAYERS:
        for net in NETS:
            found = [s for s in straps(design, layer, net) if s[1] > 0.1]
            if not found:
                raise physdb.LayoutError(f"no {layer} straps of {net} in {design.path}")
            directions = {s[4] for s in found}
            if len(directions) != 1:
                raise physdb.LayoutError(f"{layer} straps of {net} run both ways")
            direction = directions.pop()
            origin = design.die[0] if direction == "vertical" else design.die[1]
            centres = sorted({round(s[0], 4) for s in found})
            widths = sorted({round(s[1], 4) for s in found})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append({
                "layer": layer,
                "net": net,
                "direction": direction,
                "width": "/".join(f"{w:.3f}" for w in widths),
                "pitch": "/".join(f"{s:.3f}" for s in steps) if steps else "-",
                "offset": f"{centres[0] - origin:.3f}",
                "count": len(centres),
            })
    return rows


def site_rows(design, step):
    columns, rows, found = bump_sources.sites(design.die, bump_sources.BUMP_PITCH, bump_sources.BUMP_SITE)
    xs = sorted({x for _, x, _ in found})
    ys = sorted({y for _, _, y in found})
    half = bump_sources.BUMP_SITE / 2
    table = []
    for net, cx, cy in found:
        name = f"{ROW_NAMES[ys.index(cy)]}{xs.index(cx) + 1}"
        feeds = []
        for centre, width, low, high, direction in straps(design, bump_sources.FEED_LAYER, net):
            if direction != "vertical" or not cx - half <= centre <= cx + half:
                continue
            low = max(low, cy - half)
            high = min(high, cy + half)
            if high > low:
                feeds.append((centre, width, low, high))
        feeds.sort()
        points = bump_sources.feed_points(design, net, cx, cy, bump_sources.BUMP_SITE, step)
        if not feeds or not points:
            raise physdb.LayoutError(f"site {name} ({net}) at ({cx:.3f}, {cy:.3f}) has no "
                                     f"{bump_sources.FEED_LAYER} strap of its net")
        table.append({"name": name, "net": net, "x": cx, "y": cy, "size": bump_sources.BUMP_SITE,
                      "feeds": feeds, "points": points})
    table.sort(key=lambda row: (row["y"], row["x"]))
    return columns, rows, table


def check_sources(path, table):
    # Every feed point of the IR runs must be one that this layout gives.
    with open(path, "rb") as handle:
        listed = tomllib.load(handle)["power"]["sources"]
    problems = []
    for net in NETS:
        have = {(round(x, 3), round(y, 3)) for row in table if row["net"] == net for x, y in row["points"]}
        given = {(round(x, 3), round(y, 3)) for layer, x, y in listed.get(net, [])
                 if layer == bump_sources.FEED_LAYER}
        if given != have:
            problems.append(f"{net}: {len(given - have)} points of {path} are not on this layout's straps, "
                            f"{len(have - given)} of the layout's are not listed")
    return problems


def table_text(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_csv(path, table):
    lines = ["site,net,x_um,y_um,size_um,strap_layer,strap_x_um,strap_width_um,strap_y_low_um,strap_y_high_um,"
             "feed_points"]
    for row in table:
        for centre, width, low, high in row["feeds"]:
            count = sum(1 for x, _ in row["points"] if abs(x - centre) < 1e-6)
            lines.append(f"{row['name']},{row['net']},{row['x']:.3f},{row['y']:.3f},{row['size']:.1f},"
                         f"{bump_sources.FEED_LAYER},{centre:.3f},{width:.3f},{low:.3f},{high:.3f},{count}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rst(path, design, columns, rows, table, mesh, step):
    title = f"{design.name} bump-to-grid plan"
    die = design.die
    lines = [title, "=" * len(title), "",
             f"The block is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um and is fed by {columns} x {rows} "
             f"bump sites at a {bump_sources.BUMP_PITCH:g} um pitch, VDD and VSS in a checkerboard. No pad is "
             f"drawn. Each site is a {bump_sources.BUMP_SITE:g} um square centred on the position below, "
             f"measured from the block's south-west corner, and the package must land on the "
             f"{bump_sources.FEED_LAYER} straps of the site's net inside that square. These straps are the "
             f"VDD and VSS pins of the LEF.",
             "",
             f"The IR analysis feeds each site at points every {step:g} um along those straps "
             f"({design.name}.bumps.toml). This plan was read from {os.path.basename(design.path)}.",
             "", "Bump sites", "----------", "",
             "Sites are named by row (A at the south) and column (1 at the west).", ""]
    site_table = []
    for row in table:
        site_table.append([row["name"], row["net"], f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['size']:.0f}",
                           " ".join(f"{centre:.3f}" for centre, _, _, _ in row["feeds"]),
                           f"{row['feeds'][0][1]:.3f}", f"{row['feeds'][0][2]:.3f} to {row['feeds'][0][3]:.3f}",
                           len(row["points"])])
    lines += table_text(["Site", "Net", "x (um)", "y (um)", "Size (um)", "M9 straps, x (um)", "Width (um)",
                         "y span (um)", "Feed points"], site_table)
    lines += ["", "Supply mesh", "-----------", "",
              "M9 runs north to south and M8 west to east over the whole die, and M7 takes the current "
              "down to the slices and the top's own grid. Offsets are strap centres from the die's west "
              "or south edge. Pitches are between straps of one net.", ""]
    mesh_table = [[m["layer"], m["net"], m["direction"], m["width"], m["pitch"], m["offset"], m["count"]]
                  for m in mesh]
    lines += table_text(["Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Straps"],
                        mesh_table)
    text = [line if line.startswith(("=", "-")) or "  " in line or len(line) <= 100
            else textwrap.fill(line, 100) for line in lines]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bump-to-grid plan of the top from its routed or grid DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", help="the bumps TOML of the IR runs, checked against this layout")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--step", type=float, default=bump_sources.FEED_STEP)
    args = parser.parse_args()

    try:
        design = physdb.Design(args.def_file, want=("SPECIALNETS",))
        columns, rows, table = site_rows(design, args.step)
        mesh = mesh_rows(design)
        problems = check_sources(args.sources, table) if args.sources else []
    except (physdb.LayoutError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"BUMP PLAN FAIL: {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"bump plan: {problem}")
        print("BUMP PLAN FAIL: the IR runs' feed points differ from the layout's")
        return 1

    write_csv(args.csv, table)
    write_rst(args.rst, design, columns, rows, table, mesh, args.step)
    counts = {net: sum(1 for row in table if row["net"] == net) for net in NETS}
    print(f"BUMP PLAN PASS: {columns} x {rows} sites ({counts['VDD']} VDD, {counts['VSS']} VSS), "
          f"{sum(len(row['points']) for row in table)} feed points, in {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
