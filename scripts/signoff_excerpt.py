#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : a short excerpt of one sign-off run for runs/
# ============================================================================
#
# Reads the log and report.json that `signoff run` wrote and prints a
# heading line, the run's verdict lines and figures from the log, and the
# items and figures of the checks named on the command line from the
# report. It stops on a missing file, a missing check or an empty verdict,
# so that an excerpt never stands for a run that did not end.
#
#   signoff_excerpt.py --log RUN.log --report DIR/report.json
#                      --title "release run 27: ..." [--check slack ...]

import argparse
import json
import pathlib
import sys

VERDICT_WORDS = ("PASS ", "FAIL ", "N/A ", "OPEN ", "ERROR ")
DEFAULT_CHECKS = ["slack", "ir", "coverage", "mutants", "frozen", "equiv",
                  "goals", "lock", "power", "record", "drc", "lvs"]


def verdict_lines(log):
    lines, verdict = [], None
    for line in log.read_text().splitlines():
        if line.startswith(VERDICT_WORDS) or line.startswith("figures: "):
            lines.append(line.rstrip())
        elif line.startswith("SIGNOFF "):
            lines.append(line.rstrip())
            verdict = line
    if verdict is None:
        raise SystemExit(f"signoff_excerpt: {log}: no SIGNOFF verdict line")
    return lines


def item_lines(report, checks):
    data = json.loads(report.read_text())
    lines = []
    for name in checks:
        check = data.get("checks", {}).get(name)
        if check is None:
            raise SystemExit(f"signoff_excerpt: {report}: no check '{name}'")
        for item in check.get("items", []):
            lines.append(f"{name:9} {item['name']:18} {item.get('text', '')}")
        figures = check.get("figures") or {}
        if figures and name in ("frozen", "power"):
            text = ", ".join(f"{key} {value['value']:.6g}" for key, value in figures.items())
            lines.append(f"{name:9} {'figures':18} {text}")
    head = (f"release {data.get('release')} not_run {data.get('not_run')} "
            f"verdict {data.get('verdict')}")
    return head, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--check", action="append")
    args = parser.parse_args()
    for path in (args.log, args.report):
        if not path.is_file():
            raise SystemExit(f"signoff_excerpt: {path} is missing")
    print(f"# {args.title}")
    print("# written by scripts/signoff_excerpt.py: verdict lines and figures from "
          "the run's log, selected items from its report.json")
    for line in verdict_lines(args.log):
        print(line)
    head, lines = item_lines(args.report, args.check or DEFAULT_CHECKS)
    print()
    print("selected items:")
    for line in lines:
        print(line)
    print(head)
    return 0


if __name__ == "__main__":
    sys.exit(main())
