#!/usr/bin/env python3
# ============================================================================
# pin_table.py : placed pin positions in pin order file order
# ============================================================================

import argparse
import sys
from pathlib import Path

from check_floorplan import Def, placed_pins, read_pin_order


def main():
    parser = argparse.ArgumentParser(description="placed pin positions in the order of the pin order file")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="placed or routed DEF")
    parser.add_argument("--pin-order", type=Path, default=Path("flow/pin_order.txt"))
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    stretches = read_pin_order(args.pin_order)
    pins = placed_pins(Def(args.layout))

    lines = [
        f"# maize_mre pin positions, from {args.layout} in the order of {args.pin_order}",
        "# Each stretch runs from its first end to its second; x and y are the pin's centre in um,",
        "# from the die's south-west corner.",
        f"# {'stretch':10s} {'edge':6s} {'from':6s} {'layer':6s} {'group':10s} {'pin':20s} {'x (um)':>9s} {'y (um)':>9s}",
    ]
    missing = []
    listed = set()
    for stretch in stretches:
        for group, names in stretch["groups"]:
            for name in names:
                listed.add(name)
                pin = pins.get(name)
                if not isinstance(pin, tuple):
                    missing.append(f"{name} {pin or 'is not in the layout'}")
                    continue
                side, layer, x, y = pin
                lines.append(f"  {stretch['name']:10s} {side:6s} {stretch['from']:6s} {layer:6s} {group:10s} "
                             f"{name:20s} {x:9.3f} {y:9.3f}")
    missing += [f"{name} is a port of the layout and not in {args.pin_order}" for name in sorted(set(pins) - listed)]
    if missing:
        for fault in missing[:10]:
            print(f"pin_table: {fault}")
        print(f"pin_table: {len(missing)} pins could not be written")
        return 1

    args.output.write_text("\n".join(lines) + "\n")
    print(f"pin_table: {len(listed)} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
