#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : layers that differ between two GDS files
# ============================================================================
"""Compares two GDS files of one block and passes when only the allowed
metal and via layers differ."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ---------------------------------------------------------------- layer names
METAL = re.compile(r"^[MV][1-9]($|\.)")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}

# The GDS merge writes the DEF's soft placement blockages, which the
# technology's layer map leaves without a number, on 31/0.
MERGE_LAYERS = {(31, 0): "PLACEMENT_BLK"}

TILE_UM = 40.0


def layer_names(tech_file):
    names = dict(MERGE_LAYERS)
    tech = ElementTree.parse(tech_file).getroot()

    # cell layers from the layer properties
    properties_name = tech.findtext("layer-properties_file")
    properties_file = os.path.join(os.path.dirname(tech_file), properties_name)
    for node in ElementTree.parse(properties_file).getroot().iter("properties"):
        match = re.match(r"^(\d+)/(\d+)@", node.findtext("source", ""))
        if match is None:
            continue
        # names read "19 / 0 M1 drawing"
        words = node.findtext("name", "").split()
        if len(words) < 4:
            continue
        purpose = " ".join(words[4:]).lower()
        suffix = PURPOSES.get(purpose, "_" + purpose.upper().replace(" ", "_") if purpose else "")
        names[(int(match.group(1)), int(match.group(2)))] = words[3].upper() + suffix

    # The flow's own map names what it writes into the top cell, so it
    # takes precedence.
    layer_map = tech.findtext("reader-options/lefdef/layer-map", "")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        names[(int(layer), int(datatype))] = name
    return names


# ---------------------------------------------------------------- reading
class CheckError(Exception):
    pass


def read_gds(path):
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, one expected")
    return layout, time.time() - start


def used_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def wiring_cells(layout, names):
    """Leaf cells holding metal and via shapes alone, the router's vias."""
    wiring = set()
    top = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() == top or cell.child_cells() > 0:
            continue
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers and all(METAL.match(names.get((info.layer, info.datatype), "")) for info in layers):
            wiring.add(cell.name)
    return wiring


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def texts(shapes):
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def instances(layout, cell, skip):
    placed = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in skip:
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            placed[(name, transformation.disp.x, transformation.disp.y, transformation.angle,
                    transformation.is_mirror(), transformation.mag)] += 1
    return placed


def multiset_difference(first, second):
    return sum((first - second).values()), sum((second - first).values())


# ---------------------------------------------------------------- (a) top cell wiring
def wired(layout, key, wiring):
    index = layout.find_layer(*key)
    owners = [layout.top_cell()] + [layout.cell(name) for name in wiring if layout.has_cell(name)]
    return index is not None and any(not owner.shapes(index).is_empty() for owner in owners)


def compare_top(layouts, layers, wiring, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)

    # A layer without a shape in the top cell or a via cell has nothing to
    # compare here, and tiling it would still walk every instance.
    tiled = [key for key in layers if any(wired(layout, key, wiring) for layout in layouts)]
    skipped = [[cell.cell_index() for cell in layout.each_cell()
                if cell.name not in wiring and cell.cell_index() != layout.top_cell().cell_index()]
               for layout in layouts]
    results = {key: db.Region() for key in layers}
    for number, key in enumerate(tiled):
        for tag, layout, skip in zip("ab", layouts, skipped):
            iterator = layout.top_cell().begin_shapes_rec(layer_index(layout, key))
            iterator.unselect_cells(skip)
            processor.input(f"{tag}{number}", iterator)
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds_xor")

    # Tiles cut the XOR at their borders and merging joins the pieces.
    rows = {}
    for key in layers:
        top_texts = [texts(layout.top_cell().shapes(layer_index(layout, key))) for layout in layouts]
        rows[key] = (results[key].merged().count(), sum(multiset_difference(*top_texts)))
    return rows, len(tiled)


# ---------------------------------------------------------------- (c) child cells
def compare_cell(layouts, name, layers):
    cells = [layout.cell(name) for layout in layouts]
    changed = []
    for key in layers:
        shapes = [cell.shapes(layer_index(layout, key)) for layout, cell in zip(layouts, cells)]
        if all(item.is_empty() for item in shapes):
            continue
        polygons = (db.Region(shapes[0]) ^ db.Region(shapes[1])).merged().count()
        labels = sum(multiset_difference(texts(shapes[0]), texts(shapes[1])))
        if polygons or labels:
            changed.append(f"{key[0]}/{key[1]} {polygons} polygons {labels} texts")
    if instances(layouts[0], cells[0], set()) != instances(layouts[1], cells[1], set()):
        changed.append("instances")
    return changed


# ---------------------------------------------------------------- main
def compare(args, say, failures):
    if not os.path.isfile(args.tech):
        raise CheckError(f"technology file {args.tech} is missing")
    names = layer_names(args.tech)
    allowed = {name for name in args.allowed.split(",") if name}
    for name in sorted(allowed - set(names.values())):
        failures.append(f"allowed layer {name} is not in the layer map")
    base_changed = False

    # both files
    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        layout, seconds = read_gds(path)
        layouts.append(layout)
        say(f"gds_xor: {path}: top cell {layout.top_cell().name}, {layout.cells()} cells, read in {seconds:.1f} s")
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        failures.append("the top cells have different names")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise CheckError(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu})")

    layers = sorted(used_layers(layouts[0]) | used_layers(layouts[1]))
    if not layers:
        raise CheckError("neither file holds a shape")
    for key in layers:
        if key not in names:
            failures.append(f"layer {key[0]}/{key[1]} is not in the layer map")

    # A cell that is wiring in one file and not in the other is compared
    # as a cell, so that it cannot hide in the wiring.
    wiring_sets = [wiring_cells(layout, names) for layout in layouts]
    cell_names = [{cell.name for cell in layout.each_cell()} - {layout.top_cell().name} for layout in layouts]
    wiring = {name for name in wiring_sets[0] | wiring_sets[1]
              if all(name in found for found, present in zip(wiring_sets, cell_names) if name in present)}

    # (a) top cell with the via cells flattened
    top_start = time.time()
    rows, tiled = compare_top(layouts, layers, wiring, args.threads)
    changed = [key for key in layers if any(rows[key])]
    say()
    say("(a) Top cell shapes, via cells flattened, per layer")
    say(f"{'layer':<8} {'name':<16} {'class':<6} {'xor_polygons':>12} {'texts':>6}  result")
    for key in layers:
        name = names.get(key, "unknown")
        kind = "metal" if METAL.match(name) else "base"
        polygons, labels = rows[key]
        if not (polygons or labels):
            result = "same"
        elif kind == "base":
            result = "changed, base layer"
            base_changed = True
            failures.append(f"base layer {name} ({key[0]}/{key[1]}) differs")
        elif name not in allowed:
            result = "changed, not allowed"
            failures.append(f"layer {name} ({key[0]}/{key[1]}) differs and is not allowed")
        else:
            result = "changed, allowed"
        say(f"{key[0]:>3}/{key[1]:<4} {name:<16} {kind:<6} {polygons:>12} {labels:>6}  {result}")
    say(f"(a) {len(layers)} layers compared ({tiled} with top cell or via shapes) in {time.time() - top_start:.1f} s "
        f"with {args.threads} threads, {len(changed)} differ: "
        + (" ".join(names.get(key, "unknown") for key in changed) or "none"))

    # (b) top cell instances
    placed = [instances(layout, layout.top_cell(), wiring) for layout in layouts]
    only_before, only_after = multiset_difference(*placed)
    say()
    say(f"(b) Top cell instances other than vias: {sum(placed[0].values())} before, {sum(placed[1].values())} after, "
        f"{only_before} only before, {only_after} only after")
    dbu = layouts[0].dbu
    for tag, difference in (("only before", placed[0] - placed[1]), ("only after", placed[1] - placed[0])):
        for (cell, x, y, angle, mirror, magnification), count in sorted(difference.items())[:10]:
            say(f"(b)   {tag}: {cell} at ({x * dbu:.3f}, {y * dbu:.3f}) um, angle {angle:g}"
                + (", mirrored" if mirror else "") + (f", magnified {magnification:g}" if magnification != 1 else "")
                + (f", {count} times" if count > 1 else ""))
    if only_before or only_after:
        base_changed = True
        failures.append(f"{only_before + only_after} top cell instances differ")
    if not placed[0] and not placed[1]:
        failures.append("no cell instance in the top cell to compare")

    # (c) child cells
    common = sorted(cell_names[0] & cell_names[1])
    one_side = sorted(cell_names[0] ^ cell_names[1])
    cell_changes = {name: compare_cell(layouts, name, layers) for name in common}
    cell_changes = {name: found for name, found in cell_changes.items() if found}
    say()
    say(f"(c) Child cells: {len(common)} in both ({len(wiring & set(common))} vias), "
        f"{len(cell_changes)} differ, {len(one_side)} in one file only")
    for name in sorted(cell_changes):
        kind = "via" if name in wiring else "cell"
        say(f"(c)   {kind} {name}: {', '.join(cell_changes[name])}")
        if kind == "cell":
            base_changed = True
            failures.append(f"cell {name} differs")
    for name in one_side:
        side = "before" if name in cell_names[0] else "after"
        kind = "via" if name in wiring else "cell"
        say(f"(c)   {kind} {name} only {side}")
        if kind == "cell":
            base_changed = True
            failures.append(f"cell {name} is only {side}")

    say()
    say(f"gds_xor: {len(changed)} layers differ, base layers {'changed' if base_changed else 'unchanged'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--allowed", required=True, help="layer names that may differ, comma separated")
    parser.add_argument("--output", required=True, help="file for the per-layer table")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--threads", type=int, default=min(4, len(os.sched_getaffinity(0))))
    args = parser.parse_args()
    start = time.time()
    report = []
    failures = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    # An earlier table must not outlive a run that stops.
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        compare(args, say, failures)
    except CheckError as error:
        failures.append(str(error))

    # verdict
    for failure in failures:
        say(f"gds_xor: {failure}")
    say(f"gds_xor: {time.time() - start:.1f} s in all")
    say("gds_xor: " + ("FAIL" if failures else "PASS"))
    with open(args.output, "w") as output:
        output.write("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
