#!/usr/bin/env python3
"""Four-state start-up simulation of the top"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def say(message):
    print(f"run_xcheck: {message}", flush=True)


def fail(message):
    print(f"run_xcheck: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log_path, timeout):
    say(f"{' '.join(command[:2])} ... (log {log_path})")
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")


# Copy the RTL and delete the one line that holds the text
def drop_line(files, target, text, folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.basename(path) != target:
            continue
        with open(path) as handle:
            lines = handle.readlines()
        hits = [number for number, line in enumerate(lines) if text in line]
        if len(hits) != 1:
            fail(f"'{text}' is on {len(hits)} lines of {path}, one expected")
        say(f"removed {path}:{hits[0] + 1}: {lines[hits[0]].strip()}")
        del lines[hits[0]]
        with open(copy, "w") as handle:
            handle.writelines(lines)
    if not any(os.path.basename(path) == target for path in files):
        fail(f"{target} is not among the design's files")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", help="FILE:TEXT, a line of the RTL to delete in a copy")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    with open("design.json") as handle:
        design = json.load(handle)
    files = design["files"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.drop:
        target, text = args.drop.split(":", 1)
        files = drop_line(files, target, text, os.path.join(args.out, "rtl"))

    # four-state kit models of the cells that the RTL instantiates
    cells = os.path.join(args.out, "cells.v")
    if run([sys.executable, os.path.join(HERE, "cell_models.py"), "--four-state", "--out", cells] + files,
           os.path.join(args.out, "cells.log"), 60):
        fail("cell models: see cells.log")

    program = os.path.join(args.out, "xcheck.vvp")
    build = ["iverilog", "-g2012", "-o", program, "-s", "xcheck_tb", cells] + files + \
            ["tb/fakeram_256x64.v", os.path.join(HERE, "xcheck_tb.sv")]
    if run(build, os.path.join(args.out, "build.log"), 300):
        fail("iverilog: see build.log")

    sim_log = os.path.join(args.out, "sim.log")
    status = run(["vvp", "-n", program], sim_log, 1800)
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        print(line, flush=True)
    passed = status == 0 and "XCHECK PASS" in lines and not any("FAIL" in line for line in lines)
    say(f"done in {time.time() - start:.0f} s")
    if args.expect_fail:
        if any(line.startswith("XCHECK FAIL at") for line in lines):
            say("the changed RTL fails, as it must")
            return
        fail("the changed RTL was not caught")
    if not passed:
        fail("an output that is not data was unknown, or the run did not finish")
    say("PASS")


if __name__ == "__main__":
    main()
