#!/usr/bin/env python3
# ============================================================================
# wire_stats.py : routed wire length and vias by layer
# ============================================================================
"""Prints the routed wire length of each metal layer and the via count of
each cut layer for the signal and clock nets of a DEF."""

import argparse
import csv
import math
import os
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF  = f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef"

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS     = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES      = {"POWER", "GROUND"}

# DEF sections that hold no signal routing, skipped line by line
SKIPPED_SECTIONS = {
    "COMPONENTS", "PINS", "PINPROPERTIES", "SPECIALNETS", "BLOCKAGES",
    "REGIONS", "GROUPS", "FILLS", "SLOTS", "SCANCHAINS", "STYLES",
    "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
}


def fail(message):
    sys.exit(f"wire_stats: {message}")


# ---------------------------------------------------------------- technology LEF
def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the technology LEF: {error}")

    # Each quoted property string becomes one token, so that a keyword
    # inside one is not taken for a statement.
    tokens = []
    for number, chunk in enumerate(text.split('"')):
        if number % 2:
            tokens.append('"')
            continue
        for line in chunk.split("\n"):
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


def read_lef(path):
    tokens = lef_tokens(path)
    layers = {}
    vias = {}
    index = 0

    def statement_end(position):
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        return position + 1

    def block_end(position, name):
        while position + 1 < len(tokens):
            if tokens[position] == "END" and tokens[position + 1] == name:
                return position + 2
            position += 1
        fail(f"{path}: block {name} has no END")

    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1 : index + 2] == ["LIBRARY"]:
            break

        if keyword in ("LAYER", "VIA") and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = block_end(index + 2, name)
            body = tokens[index + 2 : end - 2]
            if keyword == "LAYER":
                kind = None
                for position, token in enumerate(body):
                    if token == "TYPE" and (position == 0 or body[position - 1] == ";"):
                        kind = body[position + 1]
                layers[name] = (kind, len(layers))
            else:
                names = []
                for position, token in enumerate(body):
                    if token == "LAYER" and body[position + 2 : position + 3] == [";"]:
                        names.append(body[position + 1])
                    elif token == "LAYERS":
                        names.extend(body[position + 1 : position + 4])
                vias[name] = names
            index = end
        elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
            index = block_end(index + 2, tokens[index + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE",
                         "CORRECTIONTABLE", "IRDROP", "ARRAY"):
            index = block_end(index + 1, keyword)
        else:
            index = statement_end(index)

    if not any(kind == "ROUTING" for kind, _ in layers.values()):
        fail(f"{path}: no routing layers found")
    return layers, vias


def resolve_via(names, layers):
    """Bottom, cut and top layer names of a via, or None."""
    cuts = {name for name in names if layers.get(name, (None,))[0] == "CUT"}
    metals = {name for name in names if layers.get(name, (None,))[0] == "ROUTING"}
    if len(cuts) != 1 or len(metals) != 2:
        return None
    bottom, top = sorted(metals, key=lambda name: layers[name][1])
    return bottom, cuts.pop(), top


# ---------------------------------------------------------------- DEF tokens
class Tokens:
    """Whitespace tokens of a DEF, read one line at a time."""

    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.number = 0
        self.text = ""
        self.pending = []

    def next(self):
        pending = self.pending
        while not pending:
            text = self.file.readline()
            if not text:
                return None
            self.number += 1
            self.text = text
            if "#" in text:
                text = text.split("#", 1)[0]
            pending.extend(reversed(text.split()))
        return pending.pop()

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"'{wanted}' expected, found '{token}'")

    def integer(self):
        token = self.next()
        try:
            return int(token)
        except (TypeError, ValueError):
            self.fail(f"integer expected, found '{token}'")

    def statement(self):
        while True:
            token = self.next()
            if token == ";":
                return
            if token is None:
                self.fail("file ends inside a statement")

    def section(self, name):
        self.pending.clear()
        while True:
            text = self.file.readline()
            if not text:
                self.fail(f"file ends inside section {name}")
            self.number += 1
            words = text.split()
            if words[:2] == ["END", name]:
                return

    def fail(self, message):
        fail(f"{self.path} line {self.number}: {message}\n    {self.text.rstrip()}")


# ---------------------------------------------------------------- DEF reader
class Reader:

    def __init__(self, path, layers, lef_vias):
        self.tokens = Tokens(path)
        self.layers = layers
        self.routing = {name: index for name, (kind, index) in layers.items() if kind == "ROUTING"}
        self.cuts = {name: index for name, (kind, index) in layers.items() if kind == "CUT"}
        self.vias = {name: resolve_via(names, layers) for name, names in lef_vias.items()}
        self.units = None
        self.declared = None
        self.nets = 0
        self.routed = 0
        self.supply = 0
        self.patches = 0
        self.virtual = 0

        # Totals by use, indexed by LEF layer number
        self.length = {"signal": [0] * len(layers), "clock": [0] * len(layers)}
        self.count = {"signal": [0] * len(layers), "clock": [0] * len(layers)}
        self.net_count = {"signal": 0, "clock": 0}

    def read(self):
        tokens = self.tokens
        seen_nets = False
        while True:
            token = tokens.next()
            if token is None:
                break
            if token == "UNITS":
                tokens.expect("DISTANCE")
                tokens.expect("MICRONS")
                self.units = tokens.integer()
                tokens.expect(";")
            elif token == "VIAS":
                tokens.integer()
                tokens.expect(";")
                self.read_vias()
            elif token == "NETS":
                if self.units is None:
                    tokens.fail("NETS comes before UNITS DISTANCE MICRONS")
                self.declared = tokens.integer()
                tokens.expect(";")
                self.read_nets()
                seen_nets = True
            elif token in SKIPPED_SECTIONS:
                tokens.section(token)
            elif token == "BEGINEXT":
                tokens.section("ENDEXT")
            elif token == "END":
                tokens.next()
            else:
                tokens.statement()
        if not seen_nets:
            fail(f"{tokens.path} has no NETS section")

    # ------------------------------------------------------------ VIAS
    def read_vias(self):
        tokens = self.tokens
        while True:
            token = tokens.next()
            if token == "END":
                tokens.expect("VIAS")
                return
            if token != "-":
                tokens.fail(f"via definition expected, found '{token}'")
            name = tokens.next()
            names = []
            while True:
                token = tokens.next()
                if token == ";":
                    break
                if token is None:
                    tokens.fail(f"file ends inside via {name}")
                if token == "LAYERS":
                    names.extend(tokens.next() for _ in range(3))
                elif token in ("RECT", "POLYGON"):
                    names.append(tokens.next())
            self.vias[name] = resolve_via(names, self.layers)

    # ------------------------------------------------------------ NETS
    def read_nets(self):
        tokens = self.tokens
        while True:
            token = tokens.next()
            if token == "END":
                tokens.expect("NETS")
                break
            if token != "-":
                tokens.fail(f"net expected, found '{token}'")
            self.read_net(tokens.next())

        if self.nets != self.declared:
            tokens.fail(f"NETS declares {self.declared} nets, {self.nets} found")

    def read_net(self, name):
        tokens = self.tokens
        length = [0] * len(self.layers)
        count = [0] * len(self.layers)
        use = "SIGNAL"
        routed = False

        # Connections, of which a pin may carry + SYNTHESIZED
        token = tokens.next()
        while token == "(":
            while token != ")":
                token = tokens.next()
                if token is None:
                    tokens.fail(f"file ends inside net {name}")
            token = tokens.next()

        # Options until the closing semicolon
        while token != ";":
            if token != "+":
                tokens.fail(f"'+' or ';' expected in net {name}, found '{token}'")
            keyword = tokens.next()
            if keyword in ROUTING_KEYWORDS:
                token = self.read_wiring(name, length, count)
                routed = True
            elif keyword == "SUBNET":
                token, subnet_routed = self.read_subnet(name, length, count)
                routed = routed or subnet_routed
            elif keyword == "USE":
                use = tokens.next()
                token = tokens.next()
            else:
                token = self.skip_option(name)

        self.nets += 1
        if use in SUPPLY_USES:
            self.supply += 1
            return

        # Every use other than clock and supply counts as signal
        group = "clock" if use == "CLOCK" else "signal"
        self.net_count[group] += 1
        self.routed += routed
        totals = self.length[group]
        vias = self.count[group]
        for index, value in enumerate(length):
            totals[index] += value
        for index, value in enumerate(count):
            vias[index] += value

    def read_subnet(self, name, length, count):
        tokens = self.tokens
        routed = False
        tokens.next()
        token = tokens.next()
        while token not in ("+", ";"):
            if token is None:
                tokens.fail(f"file ends inside net {name}")
            if token == "(":
                while token != ")":
                    token = tokens.next()
                token = tokens.next()
            elif token == "NONDEFAULTRULE":
                tokens.next()
                token = tokens.next()
            elif token in ROUTING_KEYWORDS:
                token = self.read_wiring(name, length, count)
                routed = True
            else:
                tokens.fail(f"unexpected '{token}' in a subnet of net {name}")
        return token, routed

    def skip_option(self, name):
        tokens = self.tokens
        depth = 0
        quoted = False
        while True:
            token = tokens.next()
            if token is None:
                tokens.fail(f"file ends inside net {name}")
            if quoted:
                quoted = not token.endswith('"')
            elif token.startswith('"'):
                quoted = len(token) == 1 or not token.endswith('"')
            elif token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0 and token in ("+", ";"):
                return token

    # ------------------------------------------------------------ wiring
    def read_point(self, last):
        """The point after an opening parenthesis, with '*' for an unchanged coordinate."""
        tokens = self.tokens
        values = []
        while True:
            token = tokens.next()
            if token == ")":
                break
            if token is None or token in ("(", "+", ";") or len(values) == 3:
                tokens.fail(f"bad point, found '{token}'")
            values.append(token)
        if len(values) < 2:
            tokens.fail("a point needs two coordinates")

        # A third value is the wire extension, which is not length.
        coordinates = []
        for position, value in enumerate(values):
            if value == "*" and position < 2:
                if last is None:
                    tokens.fail("'*' in the first point of a path")
                coordinates.append(last[position])
                continue
            try:
                coordinates.append(int(value))
            except ValueError:
                tokens.fail(f"bad coordinate '{value}'")
        return coordinates[0], coordinates[1]

    def read_path_start(self, name):
        """The layer, options and first point of a path."""
        tokens = self.tokens
        layer_name = tokens.next()
        if layer_name not in self.routing:
            tokens.fail(f"'{layer_name}' is not a routing layer of the LEF (net {name})")
        token = tokens.next()
        while token in ("TAPER", "TAPERRULE", "STYLE"):
            if token != "TAPER":
                tokens.next()
            token = tokens.next()
        if token == "MASK":
            tokens.next()
            token = tokens.next()
        if token != "(":
            tokens.fail(f"first point of a path expected in net {name}, found '{token}'")
        return layer_name, self.read_point(None)

    def read_wiring(self, name, length, count):
        tokens = self.tokens
        layer_name, last = self.read_path_start(name)
        layer = self.routing[layer_name]
        after_via = False

        while True:
            token = tokens.next()

            # Wire segment
            if token == "(":
                point = self.read_point(last)
                dx = point[0] - last[0]
                dy = point[1] - last[1]
                if dx == 0 or dy == 0:
                    length[layer] += abs(dx) + abs(dy)
                else:
                    length[layer] += math.hypot(dx, dy)
                last = point
                after_via = False
                continue

            if token == "NEW":
                layer_name, last = self.read_path_start(name)
                layer = self.routing[layer_name]
                after_via = False
                continue

            if token in ("+", ";"):
                return token
            if token is None:
                tokens.fail(f"file ends inside net {name}")

            if token == "MASK":
                tokens.next()
                continue

            # Patch and virtual connection carry no wire.
            if token == "RECT":
                tokens.expect("(")
                for _ in range(4):
                    tokens.integer()
                tokens.expect(")")
                self.patches += 1
                continue
            if token == "VIRTUAL":
                tokens.expect("(")
                last = self.read_point(last)
                self.virtual += 1
                continue

            if after_via and token in ORIENTATIONS:
                after_via = False
                continue

            # Via at the last point, continuing on its other layer
            if token not in self.vias:
                tokens.fail(f"via '{token}' is defined neither in the DEF nor in the LEF (net {name})")
            via = self.vias[token]
            if via is None:
                tokens.fail(f"via '{token}' has no single cut layer between two routing layers")
            bottom, cut, top = via
            if layer_name == bottom:
                layer_name = top
            elif layer_name == top:
                layer_name = bottom
            else:
                tokens.fail(f"via '{token}' does not touch layer {layer_name} (net {name})")
            layer = self.routing[layer_name]
            count[self.cuts[cut]] += 1
            after_via = True


# ---------------------------------------------------------------- report
def report(reader, layers, csv_path):
    units = reader.units
    names = sorted(layers, key=lambda name: layers[name][1])
    metals = [name for name in names if layers[name][0] == "ROUTING"]

    # Cut layers that lie between two routing layers
    first = layers[metals[0]][1]
    last = layers[metals[-1]][1]
    cuts = [name for name in names if layers[name][0] == "CUT" and first < layers[name][1] < last]

    rows = []
    for name in metals:
        index = layers[name][1]
        signal = reader.length["signal"][index] / units
        clock = reader.length["clock"][index] / units
        rows.append(("wire_um", name, signal, clock, signal + clock))
    for name in cuts:
        index = layers[name][1]
        signal = reader.count["signal"][index]
        clock = reader.count["clock"][index]
        rows.append(("vias", name, signal, clock, signal + clock))

    wire = [sum(row[column] for row in rows if row[0] == "wire_um") for column in (2, 3, 4)]
    vias = [sum(row[column] for row in rows if row[0] == "vias") for column in (2, 3, 4)]
    if wire[2] == 0:
        fail(f"{reader.tokens.path} has no routed wire on any signal or clock net")

    print(f"Wire length in um of the {reader.net_count['signal']} signal and "
          f"{reader.net_count['clock']} clock nets, by metal layer")
    print(f"{'layer':<8}{'signal':>14}{'clock':>14}{'total':>14}{'share':>8}")
    for kind, name, signal, clock, total in rows:
        if kind == "wire_um":
            print(f"{name:<8}{signal:>14.3f}{clock:>14.3f}{total:>14.3f}{100 * total / wire[2]:>7.2f}%")
    print(f"{'total':<8}{wire[0]:>14.3f}{wire[1]:>14.3f}{wire[2]:>14.3f}")
    print()
    print("Via count by cut layer")
    print(f"{'layer':<8}{'signal':>14}{'clock':>14}{'total':>14}{'share':>8}")
    for kind, name, signal, clock, total in rows:
        if kind == "vias":
            share = 100 * total / vias[2] if vias[2] else 0.0
            print(f"{name:<8}{signal:>14}{clock:>14}{total:>14}{share:>7.2f}%")
    print(f"{'total':<8}{vias[0]:>14}{vias[1]:>14}{vias[2]:>14}")
    print()

    unrouted = reader.net_count["signal"] + reader.net_count["clock"] - reader.routed
    print(f"wire_stats: nets {reader.nets}, routed {reader.routed}, without wiring {unrouted}, "
          f"supply {reader.supply}")
    print(f"wire_stats: wire length {wire[2]:.3f} um (signal {wire[0]:.3f}, clock {wire[1]:.3f})")
    print(f"wire_stats: vias {vias[2]} (signal {vias[0]}, clock {vias[1]})")
    print(f"wire_stats: patches {reader.patches}, virtual connections {reader.virtual}, "
          "neither counted as wire")

    if csv_path:
        with open(csv_path, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["quantity", "layer", "signal", "clock", "total"])
            for kind, name, signal, clock, total in rows:
                if kind == "wire_um":
                    writer.writerow([kind, name, f"{signal:.3f}", f"{clock:.3f}", f"{total:.3f}"])
                else:
                    writer.writerow([kind, name, signal, clock, total])
            writer.writerow(["wire_um", "total"] + [f"{value:.3f}" for value in wire])
            writer.writerow(["vias", "total"] + vias)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF with the layers and fixed vias")
    parser.add_argument("--csv", help="also write the table to this file")
    arguments = parser.parse_args()

    layers, lef_vias = read_lef(arguments.lef)
    try:
        reader = Reader(arguments.def_file, layers, lef_vias)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    reader.read()
    report(reader, layers, arguments.csv)


if __name__ == "__main__":
    main()
