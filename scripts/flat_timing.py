#!/usr/bin/env python3
"""Flat timing and clock insertion of the slice"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CELL_SETS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def report_verdict(folder, level):
    """The verdict of one sign-off run, or None when its report is missing"""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        print(f"FAIL missing file: {path} (the {level}'s sign-off has not finished there)")
        return None
    with open(path) as handle:
        report = json.load(handle)
    print(f"{level}: {folder}, sign-off of {report.get('name')} {report.get('verdict')}")
    return report.get("verdict")


def liberty_files(corner, flow_home, folder):
    """The kit's cell and macro views for one corner, with run-time copies of the sequential cells"""
    kit = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for threshold in THRESHOLDS:
        for cells in CELL_SETS:
            name = f"asap7sc7p5t_{cells}_{threshold}_{corner}_nldm_{CELL_DATES[cells]}.lib"
            if cells != "SEQ":
                files.append(os.path.join(kit, name + ".gz"))
                continue
            # Drop the clock gates' when conditions. With an enable held at 1, OpenSTA passes no
            # rising edge through the gate under them, and the registers behind it go untimed.
            source = os.path.join(kit, name)
            copy = os.path.join(folder, name)
            if os.path.exists(source):
                os.makedirs(folder, exist_ok=True)
                with open(source) as original, open(copy, "w") as edited:
                    for line in original:
                        if line.strip() != GATE_CONDITION:
                            edited.write(line)
            files.append(copy)
    files.extend(os.path.join(kit, f"{macro}.lib") for macro in MACROS)
    return files


def run_sta(script, settings, folder):
    """Run one sta session and return its exit code; its log goes to the run's folder"""
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, **settings)
    log_path = os.path.join(folder, "sta.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def read_figures(folder):
    figures = {}
    path = os.path.join(folder, "figures.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                figures[key] = value
    return figures


def summary_lines(folder):
    """The lines of a session's log that the driver repeats"""
    keep = re.compile(r"^(FAIL|PASS|setup|hold|  setup|  hold|unlinked|unannotated|\S.*sinks  max|  earliest|  latest)")
    with open(os.path.join(folder, "sta.log")) as log:
        return [line.rstrip() for line in log if keep.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "insertion"))
    parser.add_argument("--top", required=True, help="output folder of the top's sign-off")
    parser.add_argument("--bank", required=True, help="output folder of the bank's sign-off")
    parser.add_argument("--out", required=True, help="folder for reports and logs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, in place of constraints/l2s_slice_MODE.sdc")
    parser.add_argument("--paths", type=int, default=5, help="worst paths reported per group")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions side by side, one thread each")
    parser.add_argument("--insertion-limit", type=float, default=595.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    args = parser.parse_args()

    # Check the sign-off runs that made the data
    failed = False
    for folder, level in ((args.top, "top"), (args.bank, "bank")):
        if report_verdict(folder, level) is None:
            failed = True
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    constraints = {mode: os.path.join("constraints", f"l2s_slice_{mode}.sdc") for mode in args.modes}
    for setting in args.sdc:
        mode, _, path = setting.partition("=")
        constraints[mode] = path

    # List the sessions: every mode and corner for timing, func at SS for insertion
    if args.check == "timing":
        script = os.path.join(HERE, "flat_timing.tcl")
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    else:
        script = os.path.join(HERE, "clock_insertion.tcl")
        runs = [("func", "SS")]
    sessions = []
    for mode, corner in runs:
        folder = os.path.join(args.out, f"{mode}_{corner}")
        settings = {
            "FLAT_TOP_DIR": args.top,
            "FLAT_BANK_DIR": args.bank,
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_SDC": constraints.get(mode, ""),
            "FLAT_LIBERTY": " ".join(liberty_files(corner, flow_home, os.path.join(args.out, "liberty"))),
            "FLAT_OUT": folder,
            "FLAT_PATHS": str(args.paths),
            "FLAT_INSERTION_LIMIT": str(args.insertion_limit),
            "FLAT_SKEW_LIMIT": str(args.skew_limit),
        }
        sessions.append((mode, corner, folder, settings))

    # Run the sessions
    for mode, corner, folder, _ in sessions:
        print(f"starting {args.check} in {mode} at {corner}, log in {folder}/sta.log", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda session: run_sta(script, session[3], session[2]), sessions))

    # Report every session
    rows = []
    for (mode, corner, folder, _), code in zip(sessions, codes):
        print(f"{mode} at {corner}: exit {code}")
        for line in summary_lines(folder):
            print(f"  {line}")
        figures = read_figures(folder)
        if code != 0:
            failed = True
        if args.check == "timing":
            if not figures:
                print(f"FAIL {mode} at {corner} wrote no figures")
                failed = True
                continue
            rows.append((mode, corner, figures))
    if rows:
        print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'TNS ps':>12} {'hold ps':>9} {'THS ps':>12} "
              f"{'unlinked':>8} {'unannotated':>11}")
        for mode, corner, figures in rows:
            print(f"{mode:6} {corner:6} {float(figures['setup_slack_ps']):9.1f} {float(figures['setup_total_ps']):12.1f} "
                  f"{float(figures['hold_slack_ps']):9.1f} {float(figures['hold_total_ps']):12.1f} "
                  f"{figures['unlinked']:>8} {figures['unannotated']:>11}")

    print(f"{'FAIL' if failed else 'PASS'} flat {args.check}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
