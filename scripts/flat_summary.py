#!/usr/bin/env python3
import argparse
import os
import re
import sys

LINE = re.compile(
    r"^FLAT (?P<corner>\w+) (?P<mode>\w+) between registers setup (?P<setup>[+-]\d+\.\d) ps \((?P<setup_count>\d+) violating\) "
    r"hold (?P<hold>[+-]\d+\.\d) ps \((?P<hold_count>\d+) violating\)"
    r"(?: slice inputs (?P<inputs>[+-]?\d+\.\d) ps \(budget (?:met|missed)\))? (?P<verdict>PASS|FAIL)$")


def summary_line(folder, run):
    corner, mode = run.split("_", 1)
    path = os.path.join(folder, run + ".txt")
    if not os.path.exists(path):
        return None, f"FLAT {corner} {mode} MISSING {path}"
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.startswith("FLAT ")]
    if not lines:
        return None, f"FLAT {corner} {mode} MISSING no summary line in {path}"
    if len(lines) == 1 and lines[0].startswith(f"FLAT {corner} {mode} ERROR "):
        return None, lines[0]
    match = LINE.match(lines[-1])
    if len(lines) > 1 or not match or (match["corner"], match["mode"]) != (corner, mode):
        return None, f"FLAT {corner} {mode} UNPARSED {lines[-1]}"
    return match, lines[-1]


def main():
    parser = argparse.ArgumentParser(description="Collects the summary lines of the flat timing runs.")
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+", help="CORNER_MODE, such as ss_func")
    args = parser.parse_args()

    lines = []
    passed = True
    for run in args.runs:
        match, line = summary_line(args.folder, run)
        lines.append(line)
        if match is None or match["verdict"] != "PASS":
            passed = False

    lines.append(f"FLAT TIMING {'PASS' if passed else 'FAIL'}")
    with open(os.path.join(args.folder, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
