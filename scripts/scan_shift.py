#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan")
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

# The bank chains seen from the top, through the stand-in of tests/scan/l2s_bank_chains.sv
BANK_CHAINS = 64
BANK_CHAIN_PORTS = 16


def log(message):
    print(message, flush=True)


def fail(message):
    log(f"SCAN FAIL: {message}")
    sys.exit(1)


def prepare_netlist(source, target):
    """Copy the netlist with every threshold flavour mapped to the RVT cell of the same function"""
    with open(source) as handle:
        text = handle.read()
    text, renamed = re.subn(r"(\b[A-Za-z0-9]+_ASAP7_75t)_(SL|L)\b", r"\1_R", text)
    with open(target, "w") as handle:
        handle.write(text)
    log(f"copied {source}, {renamed} low-threshold cells mapped to their RVT models")


def chain_list(chains_file, level):
    """Port bit, length and output inversion of every chain to shift"""
    with open(chains_file) as handle:
        record = json.load(handle)
    chains = []
    for chain in record:
        port = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
        out_port = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
        if port != out_port:
            fail(f"chain {chain['chain']} enters on bit {port} and leaves on bit {out_port}")
        length = len(chain["flops"])
        # Each scan flop drives its next stage from QN, so the chain inverts once a flop
        chains.append((port, length, length % 2))
    if level == "slice":
        chains += [(bit, bit % BANK_CHAIN_PORTS + 1, 0) for bit in range(BANK_CHAINS)]
    return sorted(chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "slice"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the stitching stage")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # Inputs
    netlist = os.path.join(args.out, "netlist.v")
    prepare_netlist(args.netlist, netlist)
    chains = chain_list(args.chains, args.level)
    chains_txt = os.path.join(args.out, "chains.txt")
    with open(chains_txt, "w") as handle:
        for port, length, inverted in chains:
            handle.write(f"{port} {length} {inverted}\n")
    own = [c for c in chains if args.level == "bank" or c[0] >= BANK_CHAINS]
    log(f"{len(own)} chains of the {args.level} from {args.chains}, {min(c[1] for c in own)} to "
        f"{max(c[1] for c in own)} flops" + (f", and {BANK_CHAINS} bank chains through the top" if args.level == "slice" else ""))

    # Sources
    sources = [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
    sources += sorted(os.path.join(BENCH, "cells", name) for name in os.listdir(os.path.join(BENCH, "cells")))
    sources += sorted(os.path.join(ROOT, "sim", "cells", name) for name in os.listdir(os.path.join(ROOT, "sim", "cells")))
    sources += sorted(os.path.join(ROOT, "sim", "macros", name) for name in os.listdir(os.path.join(ROOT, "sim", "macros")))
    if args.level == "slice":
        sources.append(os.path.join(BENCH, "l2s_bank_chains.sv"))
    sources += [netlist, os.path.join(BENCH, "scan_shift_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no model {path}")

    # Build
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1",
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.out, "obj"), "-o", "scan_shift_tb"]
    if args.level == "slice":
        command.append("+define+SCAN_SLICE")
    log(f"building the bench with Verilator on {args.threads} threads, log {build_log}")
    with open(build_log, "w") as handle:
        if subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            with open(build_log) as failed:
                log("".join(failed.readlines()[-20:]))
            fail("the bench did not build")

    # Run
    run_log = os.path.join(args.out, "run.log")
    log(f"shifting, log {run_log}")
    binary = os.path.join(args.out, "obj", "scan_shift_tb")
    with open(run_log, "w") as handle:
        process = subprocess.Popen([binary, f"+chains={chains_txt}", f"+seed={args.seed}",
                                    "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            handle.write(line)
            if not line.startswith("pass  "):
                log(line.rstrip())
            if line.startswith(("SCAN PASS", "SCAN FAIL")):
                verdict = line
        status = process.wait()
    if status != 0 or verdict is None:
        fail(f"the bench ended with status {status} and no verdict")
    passed = sum(1 for line in open(run_log) if line.startswith("pass  "))
    log(f"{passed} chains passed, details in {run_log}")
    sys.exit(0 if verdict.startswith("SCAN PASS") else 1)


main()
