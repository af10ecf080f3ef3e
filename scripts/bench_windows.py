#!/usr/bin/env python3
# ============================================================================
# bench_windows.py : workload and idle windows from a workload run's log
# ============================================================================

import re
import sys
from pathlib import Path

FIGURES = ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns")


def fail(message):
    print(f"idle_power: {message}")
    print("idle_power: FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: bench_windows.py LOG WINDOWS")
    log = Path(sys.argv[1])
    if not log.exists():
        fail(f"input {log} is missing")
    lines = log.read_text().splitlines()

    # the run must have passed, or its windows mean nothing
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS" or any("FAIL" in line for line in verdicts):
        fail(f"{log} does not end in BENCH PASS")

    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
            if not match:
                fail(f"cannot read the line: {line}")
            figures[match.group(1)] = int(match.group(2))
    for name in FIGURES:
        if name not in figures:
            fail(f"{log} has no FIGURE {name}")

    workload = (figures["workload_start_ns"], figures["workload_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (workload[0] < workload[1] <= idle[0] < idle[1]):
        fail(f"windows out of order: workload {workload[0]} to {workload[1]} ns, idle {idle[0]} to {idle[1]} ns")

    Path(sys.argv[2]).write_text(f"workload {workload[0]} {workload[1]}\nidle {idle[0]} {idle[1]}\n")
    print(f"idle_power: workload window {workload[0]} to {workload[1]} ns, idle window {idle[0]} to {idle[1]} ns")


if __name__ == "__main__":
    main()
