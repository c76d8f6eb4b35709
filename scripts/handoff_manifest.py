#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_check  # noqa: E402

TOP = "hsb_top"
SLICE = "hsb_slice"
CORNERS = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.7 V, 25 C", "ff": "FF, 0.77 V, 0 C"}
MODES = ("func", "shift")
SRAMS = ("fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256")

# Views of two modes with the same arcs that differ by no more than this at
# any point of any table are handed over as one. The shift mode's case
# analysis moves a few slews in the APB paths by up to 0.2 ps, far below the
# 5 ps that the abstract check allows between a view and flat timing.
SAME_VIEW_PS = 1.0

WORST_POINTS = 10
PHYSICAL_ONLY = ("FILLER", "TAP", "PHY_")


class HandoffError(Exception):
    pass


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def mode_difference(func_path, shift_path):
    _, func_pins, func_arcs = abstract_check.read_view(func_path)
    _, shift_pins, shift_arcs = abstract_check.read_view(shift_path)
    if set(func_arcs) != set(shift_arcs) or set(func_pins) != set(shift_pins):
        return None
    worst = 0.0
    for key, table in func_arcs.items():
        for point, value in table.points():
            worst = max(worst, abs(value - shift_arcs[key].at(point)))
    return worst


def choose_views(view_dir, folder):
    # One view a corner where the modes' arcs agree, else one a corner and mode.
    lines = []
    written = []
    for corner in CORNERS:
        paths = {mode: os.path.join(view_dir, f"{TOP}_{corner}_{mode}.lib") for mode in MODES}
        for path in paths.values():
            if not os.path.exists(path):
                raise HandoffError(f"missing timing view {path}")
        difference = mode_difference(paths["func"], paths["shift"])
        if difference is not None and difference <= SAME_VIEW_PS:
            target = os.path.join(folder, f"{TOP}_{corner}.lib")
            with open(paths["func"]) as handle:
                text = handle.read()
            text = text.replace(" in mode func,", " in modes func and shift,", 1)
            text = text.replace(f"library ({TOP}_{corner}_func)", f"library ({TOP}_{corner})", 1)
            with open(target, "w") as handle:
                handle.write(text)
            written.append((target, f"Liberty of {TOP} at {CORNERS[corner]}, both modes"))
            lines.append(f"At {corner.upper()} the func and shift views have the same arcs and differ by at most "
                         f"{difference:.2f} ps, so {os.path.basename(target)} serves both modes.")
        else:
            for mode, path in paths.items():
                target = os.path.join(folder, f"{TOP}_{corner}_{mode}.lib")
                shutil.copyfile(path, target)
                written.append((target, f"Liberty of {TOP} at {CORNERS[corner]}, mode {mode}"))
            found = "other arcs" if difference is None else f"differences up to {difference:.2f} ps"
            lines.append(f"At {corner.upper()} the func and shift views have {found}, so both are handed over.")
    return lines, written


def routed_ir(folder, target):
    # The sign-off run's IR check as it reported it, and the worst nodes of each rail's voltage list
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
        drop_mv = float(report["figures"]["ir_drop_mv"])
        drop_pct = float(report["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise HandoffError(f"cannot read the IR check from {report_path}: {error}")
    supply = drop_mv / drop_pct / 10 if drop_pct > 0 else None
    if supply is None:
        raise HandoffError(f"{report_path} gives no drop")
    lines = [f"Routed static IR drop of {TOP} at peak, from the sign-off run in {folder}",
             f"run verdict {report.get('verdict', 'not stated')}, ir check {check.get('status')}",
             f"worst drop {drop_mv:.3f} mV, {drop_pct:.3f}% of {supply:.3f} V", ""]
    lines += [f"{item.get('name')}: {item.get('status')}, {item.get('text')}" for item in check.get("items", [])]
    lines += [f"note: {note}" for note in check.get("notes", [])]
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
            drops = [((supply - float(row["Voltage"])) if net == "VDD" else float(row["Voltage"]), row)
                     for row in rows if not row["Instance"].startswith(PHYSICAL_ONLY)]
        except (OSError, ValueError, KeyError) as error:
            raise HandoffError(f"cannot read {path}: {error}")
        if not drops:
            raise HandoffError(f"{path} lists no nodes")
        drops.sort(key=lambda entry: entry[0], reverse=True)
        lines += ["", f"{net}: the {WORST_POINTS} worst of {len(drops)} cell supply pins, fill and taps left out",
                  f"  {'drop mV':>8}  {'x um':>9}  {'y um':>9}  layer  instance"]
        for drop, row in drops[:WORST_POINTS]:
            lines.append(f"  {drop * 1000:>8.3f}  {float(row['X location']):>9.3f}  {float(row['Y location']):>9.3f}  "
                         f"{row['Layer']:<5}  {row['Instance']}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return drop_mv, drop_pct


DESCRIPTIONS = [
    (f"{TOP}.gds", f"GDS of {TOP} with the four slices' layout merged; the SRAMs are empty cells"),
    (f"{TOP}.lef", f"LEF abstract of {TOP}: outline, signal pins, obstructions on M1 to M9, VDD and VSS "
                   "pins on the M9 straps at the bump sites"),
    (f"{TOP}.v", f"final netlist of {TOP}, scan chains stitched, slices as instances of {SLICE}"),
    (f"{SLICE}.v", f"final netlist of {SLICE}, scan chains stitched"),
    (f"{TOP}.spef", f"extracted parasitics of {TOP} without the slices' insides"),
    (f"{SLICE}.spef", f"extracted parasitics of {SLICE}, once for its four instances"),
    (f"{TOP}.func.sdc", f"constraints of mode func as timed on the final layout, resolved"),
    (f"{TOP}.shift.sdc", f"constraints of mode shift as timed on the final layout, resolved"),
    (f"{TOP}.bump_plan.rst", "bump-to-grid plan: sites, their M9 straps and the M7 to M9 mesh"),
    (f"{TOP}.bump_plan.csv", "bump-to-grid plan as a table, one row a site and strap"),
    (f"{TOP}.bumps.toml", "feed points of the bump sites for the IR analysis (sign-off's power.sources)"),
    (f"{TOP}.ir_estimate.txt", "floorplan IR estimate of the top at peak (estimate)"),
    (f"{SLICE}.ir_estimate.txt", "floorplan IR estimate of the slice at peak (estimate)"),
    (f"{TOP}.ir_routed.txt", "routed IR drop at peak from the sign-off run: summary and worst nodes"),
    (f"{TOP}_ir.png", "routed IR drop map"),
]


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder's Liberty choice, routed IR summary and manifest")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--views", required=True, help="folder with the timing views of each corner and mode")
    parser.add_argument("--routed-ir", required=True, help="the top's sign-off run folder")
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    try:
        for name in os.listdir(args.folder):
            if name.endswith(".lib") or name == "MANIFEST":
                os.remove(os.path.join(args.folder, name))
        mode_lines, views = choose_views(args.views, args.folder)
        routed_mv, routed_pct = routed_ir(args.routed_ir, os.path.join(args.folder, f"{TOP}.ir_routed.txt"))
        picture = os.path.join(args.folder, os.path.basename(args.picture))
        if os.path.exists(args.picture):
            shutil.copyfile(args.picture, picture)
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (HandoffError, abstract_check.CheckError, OSError, ValueError) as error:
        print(f"HANDOFF FAIL: {error}")
        return 1

    described = dict(DESCRIPTIONS)
    described.update({os.path.basename(path): text for path, text in views})
    files = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST")
    unknown = [name for name in files if name not in described]
    if unknown:
        print(f"HANDOFF FAIL: files without a description: {', '.join(unknown)}")
        return 1
    missing = [name for name, _ in DESCRIPTIONS if name not in files and name != os.path.basename(args.picture)]
    if missing:
        print(f"HANDOFF FAIL: missing from {args.folder}: {', '.join(missing)}")
        return 1

    status = "clean" if not changed else f"not clean, {len(changed)} paths changed or new"
    lines = [f"{TOP} hand-off", "",
             f"commit {commit}, working tree {status}",
             f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}", ""]
    lines += [f"  {line}" for line in changed]
    lines += ["" if changed else None, "Notes"]
    lines = [line for line in lines if line is not None]
    notes = [
        f"The kit's SRAMs ({', '.join(SRAMS)}) are abstracts without layout. The GDS holds each as an empty "
        "cell of its name, which the chip's GDS must fill.",
        "The SRAMs' timing views are typical only and serve every corner. Liberty figures that rest on them, "
        "and the SRAM power in both IR reports, are estimates.",
        *mode_lines,
        "The timing views were written without driving cells on the inputs and leave out the path "
        "exceptions that have -to or -through (the clock crossings' max delays), which makes them tighter, "
        "never looser.",
        "The SDC files state the port budgets against register clock pins inside the block (-reference_pin), "
        "as sign-off timed them, so they apply to the final netlist.",
        f"Routed IR drop at peak: {routed_mv:.3f} mV, {routed_pct:.3f}%.",
    ]
    if not os.path.exists(picture):
        notes.append(f"The routed IR drop map ({os.path.basename(args.picture)}) is not made yet and is missing.")
    lines += [f"- {note}" for note in notes]
    lines += ["", "Files", ""]
    for name in files:
        lines.append(f"{sha256(os.path.join(args.folder, name))}  {name}")
        lines.append(f"    {described[name]}")
    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF PASS: {len(files)} files in {args.folder}, MANIFEST written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
