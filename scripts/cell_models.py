#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay Verilog cell models from the kit's Liberty
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- Liberty reading
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    fail("unbalanced braces in a Liberty file")


def top_level(body):
    """The body with every nested group cut out, and the nested groups."""
    flat = []
    groups = []
    position = 0
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(body, position)
        if not match:
            flat.append(body[position:])
            break
        flat.append(body[position:match.start()])
        inner = group_body(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1
    return "".join(flat), groups


def attributes(flat):
    found = {}
    for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", flat.replace("\\\n", " ")):
        found[match.group(1)] = match.group(2).strip('"')
    return found


def read_cells(libraries, wanted):
    cells = {}
    for library in libraries:
        text = read_text(library)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            flat, groups = top_level(group_body(text, match.end() - 1))
            cell = {"attributes": attributes(flat), "pins": [], "ff": None, "latch": None, "statetable": False}
            for kind, argument, inner in groups:
                inner_flat, _ = top_level(inner)
                values = attributes(inner_flat)
                if kind == "pin":
                    cell["pins"].append((argument, values))
                elif kind == "ff":
                    cell["ff"] = (argument.split(","), values)
                elif kind == "latch":
                    cell["latch"] = (argument.split(","), values)
                elif kind == "statetable":
                    cell["statetable"] = True
            cells[name] = cell
    return cells


# ---------------------------------------------------------------- expressions
def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"cannot convert the Liberty function {function}")
    return expression


# ---------------------------------------------------------------- modules
def cell_module(name, cell):
    pins = [(pin, values) for pin, values in cell["pins"] if values.get("direction") in ("input", "output")]
    ports = ", ".join(pin for pin, _ in pins)
    lines = [f"module {name} ({ports});"]
    for pin, values in pins:
        lines.append(f"  {values['direction']} {pin};")

    if cell["ff"]:
        (state, state_bar), values = cell["ff"]
        if "clear" in values or "preset" in values:
            fail(f"{name}: flops with set or reset are not modelled")
        clock = values["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {verilog_expression(values['next_state'])};")

    if cell["latch"]:
        (state, state_bar), values = cell["latch"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always_latch if ({verilog_expression(values['enable'])}) "
                     f"{state} = {verilog_expression(values['data_in'])};")

    if cell["statetable"]:
        # The kit's clock gates hold the enable, or the test enable, in a
        # latch that is open while the clock is low.
        if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            fail(f"{name}: only latch_posedge_precontrol clock gates are modelled")
        lines.append("  reg IQ;")
        lines.append("  always_latch if (~CLK) IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")

    for pin, values in pins:
        if values["direction"] == "output" and "function" in values:
            lines.append(f"  assign {pin} = {verilog_expression(values['function'])};")
        elif values["direction"] == "output" and pin != "GCLK":
            fail(f"{name}: output {pin} has no function")

    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, nargs="+")
    parser.add_argument("--liberty", type=Path, required=True, nargs="+")
    parser.add_argument("--own", type=Path, nargs="*", default=[],
                        help="models of the project's own, whose cells are not written")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    used = set()
    for netlist in arguments.netlist:
        if not netlist.exists():
            fail(f"input {netlist} is missing")
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.MULTILINE))
    for library in arguments.liberty:
        if not library.exists():
            fail(f"input {library} is missing")
    own = {model.stem for model in arguments.own}

    # taps, fill and decaps have no signal pins
    physical = {name for name in used if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    wanted = used - own - physical
    cells = read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:10])}")

    modules = [f"module {name} ();\nendmodule" for name in sorted(physical)]
    modules += [cell_module(name, cells[name]) for name in sorted(cells)]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("// cell models written from Liberty\n\n`timescale 1ns / 1ps\n\n" + "\n\n".join(modules) + "\n")
    print(f"cell_models: {len(cells)} cells from Liberty, {len(physical)} without pins, "
          f"{len(own & used)} of the project's own")


if __name__ == "__main__":
    main()
