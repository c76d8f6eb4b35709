#!/usr/bin/env python3

import argparse
import json
import re
import sys

# The estimate's own part of the drop at peak for each level: the slice from its M6
# pins, the top from the bumps to the slices' pins and to its own cells. The routed
# analysis of a level covers the same stretch, with the slices as abstracts at the top.
PARTS = {"slice": ("slice",), "top": ("top-pins", "top-cells")}
LINE = re.compile(r"^(VDD|VSS)\s+([\w-]+)\s+([0-9.]+) mV\s+([0-9.]+)%")


def fail(message):
    print(f"IR COMPARE FAIL: {message}")
    sys.exit(1)


def estimate_drop(path, parts):
    drops = {}
    try:
        with open(path) as handle:
            for line in handle:
                found = LINE.match(line)
                if found and found.group(2) in parts:
                    drops[(found.group(1), found.group(2))] = (float(found.group(3)), float(found.group(4)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for part in parts:
        if {rail for rail, name in drops if name == part} != {"VDD", "VSS"}:
            fail(f"{path} has no '{part}' line for both rails")
    return drops


def routed_drop(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["ir_drop_mv"]), float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the routed drop from {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PARTS))
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    drops = estimate_drop(args.estimate, PARTS[args.level])
    routed_mv, routed_pct = routed_drop(args.report)
    if routed_mv <= 0.0:
        fail(f"{args.report} gives no drop ({routed_mv} mV)")

    # The estimate is in volts at the SS supply and the routed figure at sign-off's
    # supply, so both the drop and its share must stay at or above the routed one.
    worst_mv, worst_pct = max(drops.values())
    verdict = "PASS" if worst_mv >= routed_mv and worst_pct >= routed_pct else "FAIL"
    for (rail, part), (mv, pct) in sorted(drops.items()):
        print(f"{args.level} {rail} {part} estimate {mv:.2f} mV {pct:.3f}%")
    print(f"{args.level} routed {routed_mv:.2f} mV {routed_pct:.3f}%")
    print(f"IR COMPARE {verdict}: {args.level} estimate {worst_mv:.2f} mV {worst_pct:.3f}%, "
          f"routed {routed_mv:.2f} mV {routed_pct:.3f}%, ratio {worst_mv / routed_mv:.2f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
