#!/usr/bin/env python3
# ============================================================================
# timing_sides.py : the flow's slack beside sign-off's, by endpoint
# ============================================================================

import argparse
import pathlib
import sys

MODES   = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SIDES   = {"max": "setup", "min": "hold"}


def flow_slacks(report):
    # endpoint_slack: SIDE SLACK_PS ENDPOINT STARTPOINT
    slacks = {"max": {}, "min": {}}
    for line in report.read_text().splitlines():
        if not line.startswith("endpoint_slack: "):
            continue
        words = line.split()
        if len(words) != 5 or words[1] not in slacks:
            raise ValueError(f"{report}: unparsed line: {line}")
        slacks[words[1]][words[3]] = (float(words[2]), words[4])
    return slacks


def signoff_slacks(facts):
    # slack SIDE KIND FLAG SLACK_NS ENDPOINT STARTPOINT
    slacks = {"max": {}, "min": {}}
    for line in facts.read_text().splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in slacks:
            raise ValueError(f"{facts}: unparsed line: {line}")
        slack = float(fields[4]) * 1000.0
        known = slacks[fields[1]].get(fields[5])
        if known is None or slack < known[0]:
            slacks[fields[1]][fields[5]] = (slack, fields[6])
    return slacks


def worst(slacks, ports=None):
    chosen = {end: value for end, value in slacks.items() if ports is None or value[1] in ports}
    if not chosen:
        return None
    end = min(chosen, key=lambda name: chosen[name][0])
    return end, chosen[end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's 6_timing_MODE_CORNER.rpt")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--tolerance", type=float, default=5.0, help="gap marked in the table, in ps")
    args = parser.parse_args()

    rows     = []
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            report = pathlib.Path(args.flow) / f"6_timing_{mode}_{corner}.rpt"
            facts  = pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            missing = [str(path) for path in (report, facts) if not path.is_file()]
            if missing:
                problems.append(f"{mode} {corner}: missing {' '.join(missing)}")
                continue
            flow  = flow_slacks(report)
            sign  = signoff_slacks(facts)
            ports = {start for side in sign.values() for _, start in side.values() if "/" not in start}

            for side, label, only in [("max", "setup", None), ("min", "hold", None), ("min", "input hold", ports)]:
                flow_worst = worst(flow[side], only)
                sign_worst = worst(sign[side], only)
                if flow_worst is None or sign_worst is None:
                    problems.append(f"{mode} {corner} {label}: no worst path")
                    continue
                there = flow[side].get(sign_worst[0])
                rows.append((mode, corner, label, flow_worst[1][0], sign_worst[1][0],
                             None if there is None else there[0], sign_worst[0], flow_worst[0]))

    print(f"{'mode':<6} {'corner':<6} {'check':<11} {'flow':>8} {'sign-off':>9} {'gap':>6} {'flow at':>8}  "
          "sign-off's worst endpoint (flow's, where another)")
    print(f"{'':<6} {'':<6} {'':<11} {'(ps)':>8} {'(ps)':>9} {'(ps)':>6} {'it (ps)':>8}")
    over = 0
    for mode, corner, label, flow_value, sign_value, there, sign_end, flow_end in rows:
        gap  = flow_value - sign_value
        mark = "  over tolerance" if abs(gap) > args.tolerance else ""
        over += 1 if mark else 0
        ends = sign_end if flow_end == sign_end else f"{sign_end} ({flow_end})"
        at   = "-" if there is None else f"{there:.1f}"
        print(f"{mode:<6} {corner:<6} {label:<11} {flow_value:8.1f} {sign_value:9.1f} {gap:+6.1f} {at:>8}  {ends}{mark}")
    print()
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"timing_sides: {len(rows)} rows, {over} over the tolerance of {args.tolerance:.1f} ps")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
