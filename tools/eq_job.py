#!/usr/bin/env python3
"""Prove a netlist of efec equal to the RTL with eqcheck, in functional mode.

Both sides lose the scan outputs and scan_en and scan_mode are held at 0, so the
stitched chains add only a mux leg that is never taken.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERDICTS = {0: "equivalent", 1: "NOT EQUIVALENT", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "eqcheck could not run"}


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="run folder, resolved past any link")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, cells first")
    parser.add_argument("--chien-positions", type=int, required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--source-root", default=ROOT, help="folder with design.json and the RTL it lists")
    parser.add_argument("--reference-netlist", help="prove against this netlist in place of the RTL")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        sys.exit(f"equivalence: FAIL, no netlist {args.netlist}")
    for lib in args.lib:
        if not os.path.isfile(lib):
            sys.exit(f"equivalence: FAIL, no library {lib}")

    source_root = os.path.abspath(args.source_root)
    with open(os.path.join(source_root, "design.json")) as source:
        design = json.load(source)
    top = design["top"]
    files = [os.path.join(source_root, name) for name in design["files"]]
    if args.reference_netlist:
        files = [os.path.abspath(args.reference_netlist)]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_levels = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference
    command = ["gatesyn", "ref", "--top", top]
    for lib in args.lib:
        command += ["--lib", lib]
    if not args.reference_netlist:
        command += ["-G", f"CHIEN_POSITIONS={args.chien_positions}"]
    command += ["--remove-port", "scan_out",
                "--threads", str(args.threads), "--findings", os.path.join(inputs, "ref.findings"),
                "-o", os.path.join(inputs, "ref.v")] + files
    if run(command, os.path.join(work, "ref.log"), cwd=source_root) != 0:
        sys.exit(f"equivalence: FAIL, the reference was not written (see {work}/ref.log)")

    # netlist without the scan outputs
    command = [sys.executable, os.path.join(ROOT, "scripts", "remove_netlist_port.py"), netlist,
               os.path.join(inputs, "net.v"), "--port", "scan_out"]
    if run(command, os.path.join(work, "netlist.log")) != 0:
        sys.exit(f"equivalence: FAIL, the netlist copy was not written (see {work}/netlist.log)")

    hints = []
    if args.hints:
        if not os.path.isdir(args.hints):
            sys.exit(f"equivalence: FAIL, no hints folder {args.hints}")
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    # job
    # golden_x is dont_care because the reference has x from reads past the end of arrays;
    # control_rule is off because of the four clocks, so glitches and crossings are left to the clock checks
    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {listed(clocks)}",
        "reset: {" + ", ".join(f"{port}: {level}" for port, level in reset_levels.items()) + "}",
        "reset_cycles: 4",
        "constants: {scan_en: 0, scan_mode: 0}",
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append(f"hints: {listed(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    # proof
    start = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    minutes = (time.time() - start) / 60
    verdict = VERDICTS.get(status, "eqcheck ended abnormally")
    summary = f"equivalence of {args.netlist}: {verdict}, exit {status}, {minutes:.1f} min, in {work}"
    with open(os.path.join(work, "result.txt"), "w") as target:
        target.write(summary + "\n")

    try:
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
        comparison = report.get("comparison", {})
        print(f"verdict {report.get('verdict')}, {comparison.get('compare_points_compared')} points compared, "
              f"{comparison.get('differences_found')} differences")
        for difference in comparison.get("differences", [])[:16]:
            print(f"  differs: {difference.get('golden')} against {difference.get('candidate')}, "
                  f"{difference.get('frames')} frames")
        for reason in report.get("reasons", [])[:8]:
            print(f"  {reason.get('code')}: {reason.get('detail')}")
    except (OSError, ValueError):
        print(f"no readable report.json in {work}")
    print(summary)
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
