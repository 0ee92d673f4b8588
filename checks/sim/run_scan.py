#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PHASE_BASE = "build/dpd_phase/results/asap7/dpd_phase/base"
PHASE_REPORT = "build/dpd_phase/reports/asap7/dpd_phase/base/scan_chains.txt"
TOP_BASE = "build/thetford_dpd/results/asap7/thetford_dpd/base"
TOP_REPORT = "build/thetford_dpd/reports/asap7/thetford_dpd/base/scan_chains.txt"
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def say(message):
    print(f"run_scan: {message}", flush=True)


def fail(message):
    print(f"run_scan: FAIL: {message}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Read each chain's cells from the stitcher's listing
def read_chains(path):
    chains = {}
    current = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is None or len(words) != 2:
                fail(f"{path}: cannot read '{line.rstrip()}'")
            elif words[1] != "lockup":
                chains[current].append(words[0].replace("\\", ""))
    if not chains or any(not cells for cells in chains.values()):
        fail(f"{path}: no chains or an empty chain")
    return chains


def port_width(netlist, port):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{netlist}: no port {port}")
    return int(match.group(1)) + 1


# Every flip-flop of the netlist must stand on a chain
def check_flops(netlist, chains):
    with open(netlist) as handle:
        text = handle.read()
    flops = {name.lstrip("\\") for cell, name in INSTANCE.findall(text)
             if cell.startswith(("SDF", "DFF"))}
    listed = {name for cells in chains.values() for name in cells}
    missing = sorted(flops - listed)
    absent = sorted(listed - flops)
    say(f"{netlist}: {len(flops)} flip-flops, {len(listed)} on the listed chains")
    if missing:
        fail(f"{len(missing)} flip-flops on no chain, first {missing[0]}")
    if absent:
        fail(f"{len(absent)} chain cells not in the netlist, first {absent[0]}")


# Tie the scan input of one cell mid-chain, so the chain is cut there
def cut_chain(netlist, cell, out_path):
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s(?:\\)?" + re.escape(cell) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.DOTALL)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        fail(f"found {count} scan inputs of {cell}, one expected")
    with open(out_path, "w") as handle:
        handle.write(text)
    say(f"cut the chain at {cell}: its SI is tied low in {out_path}")


def run(command, log_path):
    say(f"{' '.join(command[:3])} ... (log {log_path})")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["phase", "top"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="store_true", help="cut the level's last chain mid-way first")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--top-netlist", default=f"{TOP_BASE}/6_final.v")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    # chain lengths from the stitchers' listings
    phase_netlist = need(f"{PHASE_BASE}/6_final.v")
    phase_chains = read_chains(PHASE_REPORT)
    check_flops(phase_netlist, phase_chains)
    if args.level == "phase":
        netlist = phase_netlist
        chains = phase_chains
        lengths = {chain: len(cells) for chain, cells in phase_chains.items()}
        sources = [phase_netlist]
        bench = "scan_phase_tb"
    else:
        netlist = need(args.top_netlist)
        chains = read_chains(TOP_REPORT)
        check_flops(netlist, chains)
        lengths = {chain: len(cells) for chain, cells in chains.items()}

        # the other top ports run through the partitions, two chains each in order
        for chain in range(port_width(netlist, "scan_in")):
            if chain not in lengths:
                lengths[chain] = len(phase_chains[chain % len(phase_chains)])
        sources = [netlist, phase_netlist, need("tb/fakeram_256x64.v")]
        bench = "scan_top_tb"
    width = port_width(netlist, "scan_in")
    if sorted(lengths) != list(range(width)):
        fail(f"chains {sorted(lengths)} against {width} scan_in ports")
    for chain in sorted(lengths):
        say(f"chain {chain}: {lengths[chain]} cells")

    cut = max(chains)
    if args.cut:
        victim = chains[cut][len(chains[cut]) // 2]
        cut_path = os.path.join(args.out, "cut_" + os.path.basename(netlist))
        say(f"cutting chain {cut}")
        cut_chain(netlist, victim, cut_path)
        sources[0] = cut_path

    # cell models and the Verilator build
    cells = os.path.join(args.out, "cells.v")
    if run([sys.executable, os.path.join(HERE, "cell_models.py"), "--out", cells] + sources,
           os.path.join(args.out, "cells.log")):
        fail("cell models: see cells.log")
    program = os.path.join(args.out, "obj", bench)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", "3",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
             "--top-module", bench, "--Mdir", os.path.join(args.out, "obj"), "-o", bench,
             cells] + sources + [os.path.join(HERE, "scan_checker.sv"), os.path.join(HERE, f"{bench}.sv")]
    if run(build, os.path.join(args.out, "build.log")):
        fail("Verilator build: see build.log")
    say(f"built in {time.time() - start:.0f} s")

    # shift and compare
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    sim_log = os.path.join(args.out, "sim.log")
    status = run([program, "+verilator+seed+1"] + plusargs, sim_log)
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN", "scan_")):
            print(line, flush=True)
    passed = status == 0 and "SCAN PASS" in lines and not any("FAIL" in line for line in lines)
    failed = any(line.startswith("SCAN FAIL") for line in lines)
    say(f"done in {time.time() - start:.0f} s")
    if args.expect_fail:
        if failed and any(line.startswith(f"chain {cut}: FAIL") for line in lines):
            say("the cut netlist fails, as it must")
            return
        fail("the cut netlist was not caught")
    if not passed:
        fail("scan shift failed")
    say("PASS")


if __name__ == "__main__":
    main()
