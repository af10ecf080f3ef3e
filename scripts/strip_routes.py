#!/usr/bin/env python3
# ============================================================================
# strip_routes.py : a routed DEF with most nets' wires taken off
# ============================================================================
"""Writes a copy of a routed DEF in which only every Nth signal net keeps
its wires, as a bad input for the measurements' parasitic read-back."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--keep-every", type=int, default=10)
    args = parser.parse_args()

    in_nets = False
    statement = []
    index = 0
    kept = 0
    stripped = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
                target.write(line)
                continue
            if line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                target.write(line)
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue

            text = "".join(statement)
            statement = []
            if "+ ROUTED" in text and index % args.keep_every != 0:
                head = text[: text.index("+ ROUTED")].rstrip()
                target.write(head + " ;\n")
                stripped += 1
            else:
                target.write(text)
                kept += "+ ROUTED" in text
            index += 1

    if kept == 0 or stripped == 0:
        sys.exit(f"strip_routes: {args.source} kept {kept} and stripped {stripped} routed nets")
    print(f"strip_routes: {kept} routed nets kept, {stripped} stripped")


if __name__ == "__main__":
    main()
