#!/usr/bin/env python3
# ============================================================================
# equivalence.py : eqcheck of a layout netlist against the RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS_DIR = Path(__file__).resolve().parent
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


# ---------------------------------------------------------------- libraries
def libraries(lib_dir, macros):
    # LVT first, which sets the units; then the other thresholds and the
    # memories, as synthesis reads them
    found = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if len(matches) != 1:
                raise SystemExit(f"equivalence: {len(matches)} SS libraries of {group} {threshold} in {lib_dir}")
            found.append(matches[0])
    for macro in macros:
        found.append(lib_dir / f"{macro}.lib")
    return found


# ---------------------------------------------------------------- candidate
def candidate_copy(netlist, copy, scan_outputs, tie_port):
    # The scan outputs leave the port list, as they leave the reference.
    text = netlist.read_text()
    header, separator, body = text.partition(");")
    header = re.sub(rf",\s*{scan_outputs}\b", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{scan_outputs};",
                             rf"\1wire\2 {scan_outputs};", body, count=1, flags=re.M)
    if not declared:
        raise SystemExit(f"equivalence: {netlist} has no output {scan_outputs}")

    # Before the chains are stitched a scan flop's SI is open, which the
    # checker refuses. With scan_en held at 0 no SI is read, so each open
    # one is tied to a free input and the proof holds for any value on it.
    body, open_inputs = re.subn(r"(\n\s*SDF\w+\s+\S+\s+\()(?![^;]*\.SI\()", rf"\1.SI({tie_port}),\n    ", body)
    copy.write_text(header + separator + body)
    return open_inputs


def main():
    parser = argparse.ArgumentParser(description="equivalence of a layout netlist and the RTL")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="stage netlists of synthesis, as hints")
    parser.add_argument("--work", type=Path, required=True, help="folder of the check, emptied first")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="budget in seconds")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libs = libraries(lib_dir, design["macros"])
    rtl = [str(Path(name).resolve()) for name in design["files"]]

    # The checker refuses paths through a link and inputs in its own
    # folder, so it runs in the real folder with its inputs one below.
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # ---------------------------------------------------------------- reference
    command = ["gatesyn", "ref", "--top", design["top"]]
    for lib in libs:
        command += ["--lib", str(lib)]
    command += ["--remove-port", "scan_out", "--findings", str(inputs / "ref.findings"),
                "-o", str(inputs / "ref.v")] + rtl
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "ref.log").read_text()[-3000:])
            raise SystemExit("equivalence: the reference could not be written")
    unknowns = [line for line in (inputs / "ref.findings").read_text().splitlines()
                if line.split()[:1] and line.split()[0] in ("undriven", "z", "full_case", "parallel_case", "latch")]
    for line in unknowns:
        print(f"equivalence: reference finding: {line}")

    # ---------------------------------------------------------------- candidate
    open_inputs = candidate_copy(args.netlist, inputs / "net.v", "scan_out", "scan_in[0]")
    if open_inputs:
        print(f"equivalence: {open_inputs} scan inputs are open, the chains are not stitched; "
              f"tied to scan_in[0] in the compared copy")
    shutil.copytree(args.stages, inputs / "stages")

    # ---------------------------------------------------------------- job
    job = (TOOLS_DIR / "equivalence.yaml").read_text()
    job = job.replace("@LIBERTY@", ", ".join(f"'{lib}'" for lib in libs))
    job = job.replace("@TOP@", design["top"])
    job = job.replace("@CLOCKS@", ", ".join(f"'{clock['port']}'" for clock in design["clocks"]))
    job = job.replace("@THREADS@", str(args.threads))
    job = job.replace("@WALL@", str(args.wall))
    (work / "job.yaml").write_text(job)

    # ---------------------------------------------------------------- proof
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "eqcheck.out").write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdicts[-1] if verdicts else result.stdout[-3000:])
    print(f"equivalence: exit {result.returncode}, logs in {work}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
