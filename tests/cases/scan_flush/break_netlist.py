#!/usr/bin/env python3
import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def read_chain(report, bit):
    members = []
    current = None
    with open(report) as lines:
        for line in lines:
            if not line.startswith(" "):
                current = int(re.search(r"\[(\d+)\]", line).group(1)) if line.strip() else None
            elif current == bit:
                members.append(line.strip().replace("\\", ""))
    if not members:
        sys.exit(f"no chain {bit} in {report}")
    return members


def instance_span(text, name):
    tokens = ["\\" + name + " "] + ([name] if SIMPLE_NAME.match(name) else [])
    for token in tokens:
        match = re.search(r"\s" + re.escape(token) + r"\s*\(", text)
        if match:
            break
    else:
        sys.exit(f"no instance {name}")
    end = text.index(");", match.end())
    return match.end(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no pin {pin}")
    return found.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a netlist for the scan and reset cases.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="stitch report, for cases that name a chain position")
    parser.add_argument("case", choices=["swap", "cut", "no-enable", "tie", "cross", "insert"])
    parser.add_argument("words", nargs="+")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Two neighbours of a chain change places: A B C D becomes A C B D.
    if arguments.case == "swap":
        chain, index = (int(word) for word in arguments.words)
        members = read_chain(arguments.report, chain)
        first, second, after = members[index:index + 3]
        into_first = pin_net(text, first, "SI")
        into_second = pin_net(text, second, "SI")
        into_after = pin_net(text, after, "SI")
        text = connect(text, second, "SI", into_first)
        text = connect(text, first, "SI", into_after)
        text = connect(text, after, "SI", into_second)

    # A scan input of a chain flop tied low
    elif arguments.case == "cut":
        chain, index = (int(word) for word in arguments.words)
        text = connect(text, read_chain(arguments.report, chain)[index], "SI", "1'b0")

    # A chain flop whose scan enable is tied low, so it loads its functional input in shift
    elif arguments.case == "no-enable":
        chain, index = (int(word) for word in arguments.words)
        text = connect(text, read_chain(arguments.report, chain)[index], "SE", "1'b0")

    # A cell put in front of a chain flop's scan input, its other inputs tied as given
    elif arguments.case == "insert":
        chain, index, cell, source, sink = arguments.words[:5]
        ties = [word.split("=", 1) for word in arguments.words[5:]]
        flop = read_chain(arguments.report, int(chain))[int(index)]
        into = pin_net(text, flop, "SI")
        text = connect(text, flop, "SI", "scan_case_net")
        start, _ = instance_span(text, flop)
        line = text.rindex("\n", 0, start) + 1
        pins = [f".{source}({into})", f".{sink}(scan_case_net)"] + [f".{pin}({net})" for pin, net in ties]
        text = (text[:line] + "  wire scan_case_net;\n"
                + f"  {cell} scan_case_cell ({', '.join(pins)});\n" + text[line:])

    # Any pin of a named instance tied to a constant
    elif arguments.case == "tie":
        name, pin, value = arguments.words
        text = connect(text, name, pin, value)

    # Two bits of a bus pin exchanged, such as a block's scan inputs
    else:
        name, pin, one, other = arguments.words
        start, end = instance_span(text, name)
        found = re.search(r"\." + pin + r"\(\{([^{}]*)\}\)", text[start:end])
        if not found:
            sys.exit(f"{name} has no bus pin {pin}")
        bits = [bit.strip() for bit in found.group(1).split(",")]
        one, other = len(bits) - 1 - int(one), len(bits) - 1 - int(other)
        bits[one], bits[other] = bits[other], bits[one]
        body = text[start:end]
        body = body[:found.start(1)] + ",\n    ".join(bits) + body[found.end(1):]
        text = text[:start] + body + text[end:]

    with open(arguments.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
