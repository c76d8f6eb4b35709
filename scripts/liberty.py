import functools
import glob
import gzip
import itertools
import os
import re

FLAVOURS = ("LVT", "RVT", "SLVT")
CORNER = "SS"
GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*$")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(?:\"([^\"]*)\"|([^;\"]*))")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|(.))")


class LibertyError(Exception):
    pass


def kit_paths(corner=CORNER):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LibertyError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in FLAVOURS:
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*"))
        if not found:
            raise LibertyError(f"no {flavour} Liberty at {corner} in {folder}")
        paths += found
    macros = glob.glob(os.path.join(folder, "fakeram*.lib"))
    if not macros:
        raise LibertyError(f"no SRAM Liberty in {folder}")
    return sorted(paths) + sorted(macros)


# BOOLEAN FUNCTIONS
# Liberty precedence: ! and ' bind tightest, then ^, then * & or a blank, then + |.

def parse_function(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2) and not match.group(2).isspace():
            tokens.append(("op", match.group(2)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return ("not", primary())
        if kind == "op" and value == "(":
            inner = either()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{text}'")
            node = inner
        elif kind == "op" and value in "01":
            node = ("const", value == "1")
        elif kind == "name":
            node = ("var", value)
        else:
            raise LibertyError(f"cannot read the function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind == "name" or (kind == "op" and value in "!(01")):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise LibertyError(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def assignments(names):
    names = sorted(names)
    for bits in itertools.product((False, True), repeat=len(names)):
        yield dict(zip(names, bits))


def polarity(tree, name, fixed=None):
    """0 if the function follows NAME, 1 if it is its negation, None otherwise, given FIXED."""
    fixed = fixed or {}
    free = variables(tree) - {name} - set(fixed)
    seen = set()
    for values in assignments(free):
        values.update(fixed)
        low = evaluate(tree, {**values, name: False})
        high = evaluate(tree, {**values, name: True})
        if low == high:
            return None
        seen.add(int(low))
    return seen.pop() if len(seen) == 1 else None


# CELLS

class Scan:
    def __init__(self, clock, edge, scan_in, scan_enable, outputs):
        self.clock = clock
        self.edge = edge                 # rise or fall
        self.scan_in = scan_in
        self.scan_enable = scan_enable
        self.outputs = outputs           # output pin -> 1 if it shifts out SI inverted


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.functions = {}
        self.flags = {}                  # pin -> set of true attributes, such as clock_gate_out_pin
        self.flops = []                  # ff groups: state, inverse, clocked_on, next_state
        self.gating = None
        self.test_signals = {}           # pin -> signal_type inside test_cell

    def pins(self, direction):
        return sorted(p for p, d in self.directions.items() if d == direction)

    @functools.cached_property
    def follower(self):
        """(input, output, 1 if inverting) for a one-input buffer or inverter, else None."""
        inputs, outputs = self.pins("input"), self.pins("output")
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        tree = parse_function(self.functions[outputs[0]])
        if variables(tree) != {inputs[0]}:
            return None
        inverts = polarity(tree, inputs[0])
        return None if inverts is None else (inputs[0], outputs[0], inverts)

    @functools.cached_property
    def scan(self):
        """The scan flop's pins and the polarity of each output, or None for another cell."""
        if len(self.flops) != 1:
            return None
        flop = self.flops[0]
        state, inverse, clocked_on, next_state = (flop.get(key) for key in ("state", "inverse", "clocked_on",
                                                                           "next_state"))
        scan_in = [p for p, kind in self.test_signals.items() if kind == "test_scan_in"]
        enable = [(p, kind == "test_scan_enable") for p, kind in self.test_signals.items()
                  if kind in ("test_scan_enable", "test_scan_enable_inverted")]
        if not self.test_signals and {"SI", "SE"} <= set(self.pins("input")):
            scan_in, enable = ["SI"], [("SE", True)]
        if len(scan_in) != 1 or len(enable) != 1 or not next_state or not clocked_on:
            return None
        scan_in, (scan_enable, active) = scan_in[0], enable[0]
        tree = parse_function(next_state)
        shift = polarity(tree, scan_in, {scan_enable: active})
        if shift is None or polarity(tree, scan_in, {scan_enable: not active}) is not None:
            return None
        clock_tree = parse_function(clocked_on)
        names = variables(clock_tree)
        if len(names) != 1:
            return None
        clock = names.pop()
        edge = "rise" if polarity(clock_tree, clock) == 0 else "fall"
        outputs = {}
        for pin in self.pins("output"):
            if pin not in self.functions:
                continue
            function = parse_function(self.functions[pin])
            if inverse is not None:
                function = substitute(function, inverse, ("not", ("var", state)))
            if variables(function) != {state}:
                continue
            inverts = polarity(function, state)
            if inverts is not None:
                outputs[pin] = shift ^ inverts
        if not outputs:
            return None
        return Scan(clock, edge, scan_in, scan_enable, outputs)

    @property
    def is_flop(self):
        return bool(self.flops)

    @functools.cached_property
    def gate(self):
        """(clock input, gated output, 1 if inverting) of an integrated clock gate, else None."""
        if not self.gating:
            return None
        clocks = [p for p, flags in self.flags.items() if "clock_gate_clock_pin" in flags]
        outs = [p for p, flags in self.flags.items() if "clock_gate_out_pin" in flags]
        if len(clocks) != 1 or len(outs) != 1 or outs[0] not in self.functions:
            return None
        tree = parse_function(self.functions[outs[0]])
        if clocks[0] not in variables(tree):
            return None
        # Enabled means some state of the other inputs lets the clock through.
        for values in assignments(variables(tree) - {clocks[0]}):
            inverts = polarity(tree, clocks[0], values)
            if inverts is not None:
                return clocks[0], outs[0], inverts
        return None


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, name, replacement) for child in tree[1:])


# READER

class Library:
    def __init__(self):
        self.cells = {}

    def get(self, name):
        return self.cells.get(name)

    def __contains__(self, name):
        return name in self.cells

    def read(self, paths, wanted=None):
        """Reads PATHS, smallest first, and stops early once every WANTED cell is found."""
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            raise LibertyError(f"no Liberty file {missing[0]}")
        for path in sorted(paths, key=os.path.getsize):
            if wanted is not None and all(name in self.cells for name in wanted):
                break
            self.read_file(path)

    def read_file(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error.strerror or error}")
        text = COMMENT.sub("", text)
        stack = []
        cell = None
        pending = ("", "")
        for line in text.split("\n"):
            if "{" not in line and "}" not in line:
                if ":" in line:
                    if cell is not None:
                        self.attribute(cell, stack, line)
                elif line.rstrip().endswith(")"):
                    header = GROUP.match(line)
                    if header:
                        pending = (header.group(1), header.group(2).strip().strip('"'))
                continue
            for piece in re.split(r"([{}])", line):
                if piece == "{":
                    stack.append(pending)
                    pending = ("", "")
                    if stack[-1][0] == "cell" and len(stack) == 2:
                        cell = Cell(stack[-1][1], path)
                        self.cells.setdefault(cell.name, cell)
                    elif stack[-1][0] == "ff" and len(stack) == 3 and cell is not None:
                        states = [name.strip() for name in stack[-1][1].split(",")]
                        cell.flops.append({"state": states[0], "inverse": states[1] if len(states) > 1 else None})
                elif piece == "}":
                    if not stack:
                        raise LibertyError(f"{path}: more '}}' than '{{'")
                    closed = stack.pop()
                    if closed[0] == "cell" and len(stack) == 1:
                        cell = None
                else:
                    for statement in piece.split(";"):
                        if not statement.strip():
                            continue
                        header = GROUP.match(statement)
                        if header:
                            pending = (header.group(1), header.group(2).strip().strip('"'))
                        elif cell is not None:
                            self.attribute(cell, stack, statement)
        if stack:
            raise LibertyError(f"{path}: {len(stack)} groups left open, so the file is cut short")

    def attribute(self, cell, stack, line):
        match = ATTRIBUTE.match(line)
        if not match:
            return
        name = match.group(1)
        value = match.group(2) if match.group(2) is not None else match.group(3).strip().rstrip(";").strip()
        kinds = [kind for kind, _ in stack[2:]]
        if not kinds:
            if name == "clock_gating_integrated_cell":
                cell.gating = value
            return
        kind, label = stack[-1]
        if kinds[0] == "test_cell":
            if kind == "pin" and name == "signal_type":
                cell.test_signals[label] = value
            return
        if len(kinds) == 1 and kind in ("pin", "bus"):
            if name == "direction":
                cell.directions[label] = value
            elif name in ("function", "state_function"):
                cell.functions[label] = value
            elif value == "true":
                cell.flags.setdefault(label, set()).add(name)
        elif len(kinds) == 1 and kind == "ff" and name in ("clocked_on", "next_state"):
            cell.flops[-1][name] = value
