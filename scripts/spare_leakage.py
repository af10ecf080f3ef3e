#!/usr/bin/env python3
# ============================================================================
# spare_leakage.py : spare cell leakage at SS by tie level
# ============================================================================

import argparse
import gzip
import itertools
import os
import pathlib
import re
import sys
import zlib

# kind, standard master, fast master; ties belong to both clusters
SPARES = [
    ("flop",  "SDFHx1_ASAP7_75t_R",  "SDFHx1_ASAP7_75t_L"),
    ("reset", "NOR2x1_ASAP7_75t_R",  "NOR2x2_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_L"),
    ("nor2",  "NOR2x1_ASAP7_75t_R",  "NOR2x2_ASAP7_75t_L"),
    ("and2",  "AND2x2_ASAP7_75t_R",  "AND2x4_ASAP7_75t_L"),
    ("or2",   "OR2x2_ASAP7_75t_R",   "OR2x4_ASAP7_75t_L"),
    ("xor2",  "XOR2x2_ASAP7_75t_R",  "XOR2x2_ASAP7_75t_L"),
    ("nor3",  "NOR3x1_ASAP7_75t_R",  "NOR3x1_ASAP7_75t_L"),
    ("and5",  "AND5x1_ASAP7_75t_R",  "AND5x1_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_L"),
    ("ao21",  "AO21x1_ASAP7_75t_R",  "AO21x2_ASAP7_75t_L"),
    ("inv",   "INVx2_ASAP7_75t_R",   "INVx4_ASAP7_75t_L"),
    ("buf",   "BUFx2_ASAP7_75t_R",   "BUFx4_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"),
]
CLUSTERS = {"standard": 1, "fast": 2}

POWER_UNITS = {"1pW": 1.0, "1nW": 1e3, "1uW": 1e6, "1mW": 1e9}


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------- liberty groups
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s"(){}:;,]+)|([(){}:;,]))', re.S)


def tokens(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    items = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"{where}: unreadable text at '{text[position:position + 40].strip()}'")
            return items
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            items.append(("text", quoted))
        elif word is not None:
            items.append(("text", word))
        else:
            items.append(("mark", mark))


class Stream:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.position += 1
        return item


def parse_group(stream, where):
    # returns (attributes, groups) up to the closing brace; attributes are
    # (name, value) pairs, groups (name, arguments, attributes, groups)
    attributes = []
    groups = []
    while True:
        kind, value = stream.take()
        if (kind, value) == ("mark", "}"):
            return attributes, groups
        if kind == "end":
            raise LibertyError(f"{where}: group is not closed")
        if kind != "text":
            raise LibertyError(f"{where}: unexpected '{value}'")
        name = value
        kind, mark = stream.take()
        if mark == ":":
            kind, item = stream.take()
            if kind != "text":
                raise LibertyError(f"{where}: attribute {name} has no value")
            # The kit ends a few attributes at the line without a semicolon.
            if stream.peek() == ("mark", ";"):
                stream.take()
            attributes.append((name, item))
        elif mark == "(":
            arguments = []
            while True:
                kind, item = stream.take()
                if (kind, item) == ("mark", ")"):
                    break
                if kind == "end":
                    raise LibertyError(f"{where}: {name} ( is not closed")
                if kind == "text":
                    arguments.append(item)
            kind, mark = stream.take()
            if mark == "{":
                groups.append((name, arguments, *parse_group(stream, f"{where} {name}")))
            elif mark != ";":
                raise LibertyError(f"{where}: {name} (...) is followed by '{mark}'")
        else:
            raise LibertyError(f"{where}: {name} is followed by '{mark}'")


CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def cell_text(text, start, where):
    # the cell group from its opening brace to the matching one
    depth = 0
    for position in range(start - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise LibertyError(f"{where}: a cell group is not closed")


# ---------------------------------------------------------------- boolean functions
# Liberty precedence: ! and ' bind first, then ^, then AND (* & or a space),
# then OR (+ |).
def expression(text, where):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take() if peek() is not None else None
        if item == "!":
            node = ("not", primary())
        elif item == "(":
            node = either()
            if peek() != ")":
                raise LibertyError(f"{where}: unbalanced '{text}'")
            take()
        elif item in ("0", "1"):
            node = ("const", item == "1")
        elif item is not None and re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise LibertyError(f"{where}: cannot read '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if peek() is not None:
        raise LibertyError(f"{where}: cannot read '{text}'")
    return node


def names_in(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(operand) for operand in node[1:]))


def value_of(node, levels):
    operation = node[0]
    if operation == "pin":
        return levels[node[1]]
    if operation == "const":
        return node[1]
    if operation == "not":
        return not value_of(node[1], levels)
    left, right = value_of(node[1], levels), value_of(node[2], levels)
    return {"and": left and right, "or": left or right, "xor": left != right}[operation]


# ---------------------------------------------------------------- cells
class Cell:
    def __init__(self, name, body, unit, where):
        where = f"{where} {name}"
        attributes, groups = parse_group(Stream(tokens(body, where)), where)
        self.name = name
        self.area = None
        for key, value in attributes:
            if key == "area":
                self.area = float(value)
        if self.area is None:
            raise LibertyError(f"{where}: no area")

        # pins
        self.inputs = []
        self.outputs = {}
        for group, arguments, pin_attributes, _ in groups:
            if group != "pin":
                continue
            pin = dict(pin_attributes)
            if pin.get("direction") == "input":
                self.inputs.append(arguments[0])
            elif pin.get("direction") == "output":
                if "function" not in pin:
                    raise LibertyError(f"{where}: output {arguments[0]} has no function")
                self.outputs[arguments[0]] = expression(pin["function"], f"{where} pin {arguments[0]}")
        self.inputs.sort()
        pins = set(self.inputs) | set(self.outputs)

        # Outputs that follow the inputs are computed; an output held by
        # internal state, such as a flop's, is left free.
        self.free = sorted(pin for pin, function in self.outputs.items() if not names_in(function) <= set(self.inputs))

        # leakage states: VDD and VSS of each 'when', in pW
        self.states = {}
        for group, _, leakage_attributes, _ in groups:
            if group != "leakage_power":
                continue
            leakage = dict(leakage_attributes)
            if "when" not in leakage:
                continue
            try:
                value = float(leakage["value"]) * unit
            except (KeyError, ValueError):
                raise LibertyError(f"{where}: leakage group of '{leakage['when']}' has no value")
            rail = leakage.get("related_pg_pin")
            if rail not in ("VDD", "VSS"):
                raise LibertyError(f"{where}: leakage group of '{leakage['when']}' has rail {rail}")
            state = self.states.setdefault(leakage["when"], {})
            if rail in state:
                raise LibertyError(f"{where}: '{leakage['when']}' has two {rail} groups")
            state[rail] = value
        if not self.states:
            raise LibertyError(f"{where}: no state-dependent leakage")
        self.conditions = {}
        for when, state in self.states.items():
            condition = expression(when, where)
            if set(state) != {"VDD", "VSS"}:
                raise LibertyError(f"{where}: '{when}' lacks a VDD or VSS group")
            if not names_in(condition) <= pins:
                raise LibertyError(f"{where}: '{when}' names a pin the cell does not have")
            self.conditions[when] = condition
        self.where = where

    def leakage(self, vector):
        # pW at each level of the free outputs, for inputs at the vector
        levels = dict(zip(self.inputs, vector))
        for pin, function in self.outputs.items():
            if pin not in self.free:
                levels[pin] = value_of(function, levels)
        results = []
        for free in itertools.product((False, True), repeat=len(self.free)):
            levels.update(zip(self.free, free))
            matched = [when for when, condition in self.conditions.items() if value_of(condition, levels)]
            if len(matched) != 1:
                raise LibertyError(f"{self.where}: {len(matched)} leakage states match {self.label(vector, free)}")
            results.append(sum(self.states[matched[0]].values()))
        return results

    def label(self, vector, free=()):
        text = "".join("1" if level else "0" for level in vector) or "-"
        if free:
            text += " " + " ".join(f"{pin}={int(level)}" for pin, level in zip(self.free, free))
        return text

    def vectors(self):
        return list(itertools.product((False, True), repeat=len(self.inputs)))


# ---------------------------------------------------------------- library files
def liberty_files(explicit):
    if explicit:
        files = [pathlib.Path(name) for name in explicit]
    else:
        if "FLOW_HOME" not in os.environ:
            raise LibertyError("FLOW_HOME is not set")
        folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
        files = sorted(path for path in folder.glob("*_SS_*") if "FAKE" not in path.name
                       and (path.name.endswith(".lib") or path.name.endswith(".lib.gz")))
        if not files:
            raise LibertyError(f"{folder}: no SS Liberty files")
    for path in files:
        if not path.is_file():
            raise LibertyError(f"{path}: missing")
    return files


def read_cells(files, names):
    found = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9a-zA-Z]+)\s*"?\s*;', text)
        if not unit or unit.group(1) not in POWER_UNITS:
            raise LibertyError(f"{path}: no leakage_power_unit this script knows")
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in names:
                continue
            if name in found:
                raise LibertyError(f"{name} is in both {found[name].where.split()[0]} and {path.name}")
            body = cell_text(text, match.end(), path.name)
            found[name] = Cell(name, body, POWER_UNITS[unit.group(1)], path.name)
    missing = [name for name in names if name not in found]
    if missing:
        raise LibertyError(f"not in the SS Liberty files: {' '.join(missing)}")
    return found


# ---------------------------------------------------------------- tie choice
# Combinational cells take the quietest vector. A flop's stored state is
# unknown after power-up, so its vector is the one whose worse state is least.
def choose(cell):
    table = [(vector, cell.leakage(vector)) for vector in cell.vectors()]
    vector, levels = min(table, key=lambda entry: (max(entry[1]), entry[0]))
    worst = max(max(levels) for _, levels in table)
    return vector, max(levels), worst, table


def main():
    parser = argparse.ArgumentParser(description="Leakage of the spare cells at SS by tie level.")
    parser.add_argument("--liberty", nargs="+", help="Liberty files in place of the kit's SS files")
    parser.add_argument("--standard", type=int, help="number of standard clusters")
    parser.add_argument("--fast", type=int, help="number of fast clusters")
    arguments = parser.parse_args()
    if (arguments.standard is None) != (arguments.fast is None):
        parser.error("--standard and --fast go together")

    try:
        files = liberty_files(arguments.liberty)
        names = sorted({master for _, standard, fast in SPARES for master in (standard, fast)})
        cells = read_cells(files, names)
        choices = {name: choose(cells[name]) for name in names}
    except (LibertyError, OSError, EOFError, zlib.error, ValueError, KeyError, IndexError) as error:
        print(f"spare_leakage: {error}")
        print("spare_leakage: FAIL")
        return 1

    print(f"spare_leakage: {len(files)} SS Liberty files, leakage in pW summed over VDD and VSS")

    # ------------------------------------------------------------ every vector
    print("Leakage of each master at each constant input vector, levels in the order of the inputs listed:")
    for name in names:
        cell = cells[name]
        free = f", each level of {' '.join(cell.free)}" if cell.free else ""
        print(f"  {name:22s} area {cell.area:.5f} um2, inputs {' '.join(cell.inputs) or 'none'}{free}")
        entries = [f"{cell.label(vector):>5s} {'/'.join(f'{value:.1f}' for value in levels):>15s}"
                   for vector, levels in choices[name][3]]
        for start in range(0, len(entries), 6):
            print("    " + "  ".join(entries[start:start + 6]))

    # ------------------------------------------------------------ choice
    print("Tie levels chosen for each spare, with the leakage there and at the worst vector (pW):")
    print(f"  {'cluster':9s} {'kind':6s} {'master':22s} {'ties':28s} {'chosen':>9s} {'worst':>9s}")
    totals = {}
    for cluster, column in CLUSTERS.items():
        leakage = 0.0
        area = 0.0
        for spare in SPARES:
            name = spare[column]
            cell = cells[name]
            vector, chosen, worst, _ = choices[name]
            ties = " ".join(f"{pin}={int(level)}" for pin, level in zip(cell.inputs, vector)) or "-"
            print(f"  {cluster:9s} {spare[0]:6s} {name:22s} {ties:28s} {chosen:9.1f} {worst:9.1f}")
            leakage += chosen
            area += cell.area
        totals[cluster] = leakage
        print(f"  {cluster:9s} cluster of {len(SPARES)} cells, ties included: {leakage / 1e3:.3f} nW, {area:.4f} um2")

    if arguments.standard is not None:
        total = arguments.standard * totals["standard"] + arguments.fast * totals["fast"]
        print(f"spare_leakage: {arguments.standard} standard and {arguments.fast} fast clusters leak "
              f"{total / 1e6:.4f} uW at SS")
    print("spare_leakage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
