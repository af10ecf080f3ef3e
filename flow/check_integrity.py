#!/usr/bin/env python3
# ============================================================================
# check_integrity.py : placed stage against constraint and supply faults
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# read_sdc warnings that mean a name or pattern found no object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*\bnot found\b")
PLACED_STATUS = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER"}


class Verdict:
    def __init__(self):
        self.failures = 0

    def passed(self, item, text):
        print(f"PASS  {item:12s} {text}")

    def failed(self, item, text, examples=()):
        self.failures += 1
        print(f"FAIL  {item:12s} {text}")
        for example in list(examples)[:10]:
            print(f"        {example}")

    def note(self, item, text):
        print(f"NOTE  {item:12s} {text}")


# ---------------------------------------------------------------- constraints
def check_unmatched(verdict, mode, log):
    if not log.exists():
        verdict.failed("sdc", f"{mode}: no log of the constraint read at {log}")
        return
    window = []
    reading = False
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("integrity: reading"):
            reading = True
        elif line.startswith("integrity: constraints read"):
            finished = True
            break
        elif reading:
            window.append(line)
    if not finished:
        verdict.failed("sdc", f"{mode}: the constraints were not read to their end, see {log}")
        return
    unmatched = [line for line in window if UNMATCHED.search(line)]
    if unmatched:
        verdict.failed("sdc", f"{mode}: {len(unmatched)} constraint objects match nothing", unmatched)
    else:
        verdict.passed("sdc", f"{mode}: every object named in the constraints was found")


def check_gaps(verdict, mode, report):
    if not report.exists():
        verdict.failed("constrained", f"{mode}: no report {report}")
        return
    bounded = []
    open_scan = []
    faults = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        bound, kind, name = fields[:3]
        detail = fields[3] if len(fields) > 3 else "-"
        if bound == "max_delay" and kind.endswith("unconstrained_endpoints") and "/" not in detail:
            bounded.append(f"{name} from {detail}")
        elif bound == "max_delay" and kind.endswith("missing_set_input_delay"):
            bounded.append(f"{name} ({detail.replace('_', ' ')})")
        elif bound == "open" and name.endswith("/SI"):
            open_scan.append(name)
        else:
            faults.append(f"{kind.replace('_', ' ')}: {name} ({bound})")

    if faults:
        verdict.failed("constrained", f"{mode}: {len(faults)} pins or ports without a bound", faults)
    else:
        verdict.passed("constrained", f"{mode}: every endpoint and input is bounded")

    # check_setup counts only clocked checks. The reset pins and the first
    # stage of each reset synchronizer are bounded by set_max_delay alone,
    # which is the constraint an asynchronous input gets, so they count as
    # constrained and are listed here.
    if bounded:
        verdict.note("constrained", f"{mode}: {len(bounded)} pins and ports bounded by set_max_delay from an input alone")
        for entry in bounded:
            print(f"        {entry}")
    if open_scan:
        verdict.note("constrained", f"{mode}: {len(open_scan)} scan inputs are open until the chains are stitched, not judged")


# ---------------------------------------------------------------- supplies
def check_supply(verdict, report):
    if not report.exists():
        verdict.failed("supply", f"no report {report}")
        return
    grids = {}
    open_pins = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["grid"]:
            grids[fields[1]] = fields[2]
        elif fields[:1] == ["open_pin"]:
            open_pins.append(fields[1])
    for net in ("VDD", "VSS"):
        state = grids.get(net, "not checked")
        if state == "connected":
            verdict.passed("supply", f"{net}: every shape of the grid is connected")
        else:
            verdict.failed("supply", f"{net}: grid {state}, see {report.parent / (net + '.grid.rpt')}")
    if open_pins:
        verdict.failed("supply", f"{len(open_pins)} supply pins are on no net", open_pins)
    else:
        verdict.passed("supply", "every supply pin of every instance is on a net")


# ---------------------------------------------------------------- macros
def check_macros(verdict, report, placement):
    if not report.exists():
        verdict.failed("macros", f"no report {report}")
        return
    core = None
    macros = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["core"]:
            core = tuple(float(value) for value in fields[1:5])
        elif fields[:1] == ["macro"]:
            name, master, status, orient = fields[1:5]
            macros.append((name, master, status, orient, tuple(float(value) for value in fields[5:9])))
    if core is None or not macros:
        verdict.failed("macros", f"{report} lists no core or no macro")
        return

    faults = []
    for name, master, status, orient, box in macros:
        if status not in PLACED_STATUS:
            faults.append(f"{name} ({master}) is {status}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} ({master}) at {box} leaves the core {core}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first[4], second[4]
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                faults.append(f"{first[0]} overlaps {second[0]}")

    legal = placement.exists() and placement.read_text().split()[:2] == ["legal", "yes"]
    if not legal:
        faults.append(f"the placement check failed, see {placement.parent / 'placement_faults.rpt'}")

    if faults:
        verdict.failed("macros", f"{len(faults)} faults of macro or cell placement", faults)
    else:
        verdict.passed("macros", f"{len(macros)} macros placed inside the core, none overlapping; placement legal")


def main():
    parser = argparse.ArgumentParser(description="placed stage against constraint and supply faults")
    parser.add_argument("--reports", type=Path, required=True, help="folder of report_integrity.tcl")
    parser.add_argument("--log", action="append", default=[], metavar="MODE=FILE",
                        help="log of the run that read MODE's constraints")
    args = parser.parse_args()

    verdict = Verdict()
    if not args.log:
        verdict.failed("sdc", "no mode was given")
    for entry in args.log:
        mode, _, log = entry.partition("=")
        check_unmatched(verdict, mode, Path(log))
        check_gaps(verdict, mode, args.reports / f"{mode}.gaps.rpt")
    check_supply(verdict, args.reports / "supply.rpt")
    check_macros(verdict, args.reports / "macros.rpt", args.reports / "placement.rpt")

    if verdict.failures:
        print(f"integrity: {verdict.failures} checks failed")
        return 1
    print("integrity: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
