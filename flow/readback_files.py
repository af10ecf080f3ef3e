#!/usr/bin/env python3
# ============================================================================
# readback_files.py : ports, pin order and GDS of the hand-off views
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_pin_order  # noqa: E402


def say(text):
    print(f"readback: {text}")


# ---------------------------------------------------------------- netlist
def netlist_ports(path):
    """Ports of the top module bit by bit: name to direction."""
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^module\s+maize_mre\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                              header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# ---------------------------------------------------------------- LEF
def lef_pins(path):
    """Pins of the abstract: name to (direction, use, centre of the first shape)."""
    pins = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": "", "use": "", "centre": None}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["RECT"] and pins[name]["centre"] is None:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name]["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif name and words == ["END", name]:
            name = None
    return pins


# ---------------------------------------------------------------- Liberty
def liberty_view(path):
    """Pin directions and the clock tree path of each clock pin at the first slew."""
    text = Path(path).read_text()
    pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text))
    trees = {}
    for clock in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true', text):
        body = text[text.index(f'pin("{clock}")'):]
        body = body[:body.index("\n    pin(") if "\n    pin(" in body else len(body)]
        for kind in ("min", "max"):
            group = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\)\s*\{{\s*"
                              rf'values\("([^",]+)', body)
            trees.setdefault(clock, {})[kind] = float(group.group(1)) if group else None
    arcs = {kind: len(re.findall(rf"timing_type : {kind};", text))
            for kind in ("setup_rising", "hold_rising", "rising_edge")}
    return pins, trees, arcs


# ---------------------------------------------------------------- GDS
def layer_names(lyp):
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", Path(lyp).read_text(), re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split()[3:])
    return names


def read_gds(path, lef_size, ports, lyp):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    say(f"GDS {path}: {layout.cells()} cells, top cells {', '.join(tops)}, database unit {layout.dbu} um")
    top = layout.top_cell()
    box = top.dbbox()
    say(f"GDS top cell {top.name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
        f"LEF size {lef_size[0]:.3f} x {lef_size[1]:.3f} um")

    names = layer_names(lyp)
    used = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                used.setdefault((info.layer, info.datatype), set()).add(cell.name)
    listed = [f"{layer}/{datatype} {names.get((layer, datatype), 'unnamed')}" for layer, datatype in sorted(used)]
    say(f"GDS layers with shapes ({len(listed)}): {'; '.join(listed)}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0
                   and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))
    say(f"GDS cells without any shape ({len(empty)}): {', '.join(empty) if empty else 'none'}")

    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    signal = set(ports)
    say(f"GDS top cell text labels: {len(labels)}, of which {len(labels & signal)} name a signal port, "
        f"{len(signal - labels)} signal ports have none")


def main():
    parser = argparse.ArgumentParser(description="ports, pin order and GDS of the hand-off views")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--pin-order", type=Path, default=Path("flow/pin_order.txt"))
    args = parser.parse_args()
    views = args.views

    # netlist against the abstract
    ports = netlist_ports(views / "maize_mre.v")
    lef = lef_pins(views / "maize_mre.lef")
    signal = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    only_netlist = sorted(set(ports) - set(signal))
    only_lef = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if ports[name] != signal[name]["direction"])
    say(f"netlist maize_mre.v: {len(ports)} ports; LEF: {len(signal)} signal pins and "
        f"{len(lef) - len(signal)} supply pins; {len(only_netlist)} ports only in the netlist, "
        f"{len(only_lef)} pins only in the LEF, {len(turned)} with another direction")
    for name in (only_netlist + only_lef + turned)[:10]:
        say(f"  differs: {name}")

    # Liberty views against the abstract
    for corner in ("SS", "TT", "FF"):
        pins, trees, arcs = liberty_view(views / f"maize_mre_{corner}.lib")
        differ = sorted(set(pins) ^ set(signal))
        tree = ", ".join(f"{clock} {values['min']:.1f} to {values['max']:.1f}"
                         for clock, values in sorted(trees.items()))
        say(f"Liberty {corner}: {len(pins)} pins, {len(differ)} differ from the LEF; "
            f"{arcs['setup_rising']} setup, {arcs['hold_rising']} hold, {arcs['rising_edge']} clock to output arcs")
        say(f"Liberty {corner}: clock tree path (ps, rising input at no slew): {tree}")

    # pin order view against the abstract
    table = {}
    for line in (views / "maize_mre_pins.txt").read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            table[words[5]] = (words[3], float(words[6]), float(words[7]))
    listed = [name for stretch in read_pin_order(args.pin_order)
              for group, names in stretch["groups"] for name in names]
    moved = sorted(name for name in table if name in signal
                   and max(abs(a - b) for a, b in zip(table[name][1:], signal[name]["centre"])) > 0.001)
    say(f"pin order maize_mre_pins.txt: {len(table)} pins in the order of {args.pin_order} "
        f"({'same order' if list(table) == listed else 'another order'}), "
        f"{len(set(signal) - set(table))} LEF pins missing, {len(moved)} away from the LEF pin's centre")

    # parasitics
    nets = 0
    with open(views / "maize_mre.spef", errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
    say(f"SPEF maize_mre.spef: {nets} nets with parasitics")

    # layout
    lyp = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyp"
    size = next((float(a), float(b)) for a, b in
                re.findall(r"SIZE ([\d.]+) BY ([\d.]+)", (views / "maize_mre.lef").read_text()))
    read_gds(views / "maize_mre.gds", size, signal, lyp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
