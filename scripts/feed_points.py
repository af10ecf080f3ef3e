#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points from the bump rule and M9 straps
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- bump rule
# Each rail's bumps lie on a 50 um grid counted from the bump array's
# origin, VDD at 25 + 50i um and VSS at 50 + 50i um in x and y. A bump
# whose 16 um pad lies wholly on the die feeds three points 6 um apart
# along the nearest M9 strap of its rail.
BUMP_PITCH  = 50.0
BUMP_OFFSET = {"VDD": 25.0, "VSS": 50.0}
PAD_HALF    = 8.0
POINT_STEPS = (-6.0, 0.0, 6.0)
LAYER       = "M9"

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and match.group(1) == LAYER and net in straps:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    if x0 != x1:
                        raise SystemExit(f"feed_points: {path}: an {LAYER} strap of {net} is not vertical: {line.strip()}")
                    straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    if units is None or die is None or len(die) != 4:
        raise SystemExit(f"feed_points: {path} has no UNITS or DIEAREA line")
    if not in_special:
        raise SystemExit(f"feed_points: {path} has no SPECIALNETS section")
    for rail, found in straps.items():
        if not found:
            raise SystemExit(f"feed_points: {path} has no {LAYER} strap of {rail}")
    scale = 1.0 / units
    die_um = [value * scale for value in die]
    straps_um = {rail: sorted((x * scale, y0 * scale, y1 * scale) for x, y0, y1, _ in found)
                 for rail, found in straps.items()}
    return die_um, straps_um


def feed_points(die, straps, origin):
    points = {}
    dropped = {}
    for rail, offset in BUMP_OFFSET.items():
        points[rail] = []
        dropped[rail] = []
        y = origin[1] + offset
        while y < die[3] + BUMP_PITCH:
            x = origin[0] + offset
            while x < die[2] + BUMP_PITCH:
                if x < die[0] - BUMP_PITCH or y < die[1] - BUMP_PITCH:
                    pass
                elif (die[0] <= x - PAD_HALF and x + PAD_HALF <= die[2]
                      and die[1] <= y - PAD_HALF and y + PAD_HALF <= die[3]):
                    strap = min(straps[rail], key=lambda strap: (abs(strap[0] - x), strap[0]))
                    for step in POINT_STEPS:
                        point = (strap[0], y + step)
                        if strap[1] <= point[1] <= strap[2]:
                            points[rail].append(point)
                        else:
                            dropped[rail].append((x, y + step))
                elif die[0] <= x <= die[2] and die[1] <= y <= die[3]:
                    dropped[rail].extend((x, y + step) for step in POINT_STEPS)
                x += BUMP_PITCH
            y += BUMP_PITCH
        points[rail].sort(key=lambda point: (point[1] // BUMP_PITCH, point[0], point[1]))
    return points, dropped


def read_table(path):
    table = {}
    text = Path(path).read_text()
    for rail in BUMP_OFFSET:
        match = re.search(rf"sources\.{rail}\s*=\s*\[(.*?)\n\]", text, re.S)
        if not match:
            raise SystemExit(f"feed_points: {path} has no sources.{rail}")
        table[rail] = sorted((float(x), float(y)) for layer, x, y in
                             re.findall(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', match.group(1)))
    return table


def write_table(points, die, origin, source, output):
    lines = [f"# {output.stem}: supply feed points of the block",
             f"# Written by scripts/feed_points.py from {source}; do not edit.",
             "",
             f"# The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, and the bump array's origin lies",
             f"# at ({origin[0]:g}, {origin[1]:g}) um from its lower-left corner. Each rail's bumps lie",
             "# on a 50 um grid, VDD at 25 + 50i um and VSS at 50 + 50i um from that",
             "# origin, and each bump whose 16 um pad lies wholly on the die feeds",
             "# three points 6 um apart along the nearest M9 strap of its rail.",
             "[power]"]
    for rail in BUMP_OFFSET:
        lines.append(f"sources.{rail} = [")
        row = []
        for x, y in points[rail]:
            row.append(f'["{LAYER}", {x:.2f}, {y:.1f}]')
            if len(row) == 3:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    output.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="supply feed points from the bump rule")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="floorplan DEF with the power grid")
    parser.add_argument("--output", type=Path, help="table to write")
    parser.add_argument("--compare", type=Path, help="table that the rule must reproduce")
    parser.add_argument("--origin", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="bump array origin from the die's lower-left corner, um")
    args = parser.parse_args()

    die, straps = read_def(args.def_path)
    points, dropped = feed_points(die, straps, args.origin)
    for rail in BUMP_OFFSET:
        bumps = len(points[rail]) // len(POINT_STEPS)
        print(f"feed_points: {rail} {bumps} bumps, {len(points[rail])} points, "
              f"{len(dropped[rail])} points of bumps centred on the die whose pad leaves it")

    if args.output:
        write_table(points, die, args.origin, args.def_path, args.output)
        print(f"feed_points: wrote {args.output}")
    if args.compare:
        table = read_table(args.compare)
        faults = 0
        for rail in BUMP_OFFSET:
            derived = sorted((round(x, 2), round(y, 2)) for x, y in points[rail])
            listed = sorted((round(x, 2), round(y, 2)) for x, y in table[rail])
            if derived != listed:
                faults += 1
                extra = sorted(set(derived) - set(listed))[:5]
                missing = sorted(set(listed) - set(derived))[:5]
                print(f"feed_points: {rail} differs from {args.compare}: derived only {extra}, listed only {missing}")
        if faults:
            print("feed_points: FAIL")
            return 1
        print(f"feed_points: {args.compare} follows the bump rule")
    if not args.output and not args.compare:
        parser.error("give --output or --compare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
