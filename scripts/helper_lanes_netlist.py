#!/usr/bin/env python3
# Helper lane run on the final netlists

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import ROOT, CannotRun, kit_model_files, macro_model_files, own_model_folder, prepare_netlists, say

TOOL = "helper_lanes_netlist"
TEST = "helper_lanes"


# Give the port wrapper the top's own name, so that the bench binds to it as at RTL
def rename_top(sources, wrapper):
    for path in sources:
        with open(path) as source:
            text = source.read()
        if os.path.basename(path) == "hussar_aar_netlist.v":
            text, count = re.subn(r"^module\s+hussar_aar\b", "module hussar_aar_cells", text, count=1, flags=re.M)
        elif os.path.basename(path) == f"{wrapper}.v":
            text, count = re.subn(r"^module\s+" + wrapper + r"\b", "module hussar_aar", text, count=1, flags=re.M)
            text, found = re.subn(r"^(\s*)hussar_aar(\s+netlist\s*\()", r"\1hussar_aar_cells\2", text, count=1,
                                  flags=re.M)
            count = min(count, found)
        else:
            continue
        if count != 1:
            raise CannotRun(f"cannot rename the top module in {path}")
        with open(path, "w") as output:
            output.write(text)


def compile_bench(sources, work, jobs):
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "hussar_aar_tb", "-Mdir", obj, "-o", "bench", "-y", own_model_folder()]
    command += sources
    command += [os.path.join(ROOT, "tb", "aar_model_pkg.sv"), os.path.join(ROOT, "tb", "hussar_aar_tb.sv")]
    say(TOOL, f"compiling {len(sources) + 2} files with Verilator, {jobs} jobs")
    started = time.time()
    log_path = os.path.join(work, "compile.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except FileNotFoundError:
            raise CannotRun("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun("verilator ran past 3600 s")
    if result.returncode != 0:
        raise CannotRun(f"verilator failed, see {log_path}")
    say(TOOL, f"compiled in {time.time() - started:.0f} s")
    return os.path.join(obj, "bench")


def main():
    parser = argparse.ArgumentParser(description="Run the top bench's helper_lanes test on the final netlists.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="folder with hussar_aar/6_final.v and aar_partition/6_final.v, default build/")
    parser.add_argument("--work", help="default BUILD/helper_lanes")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of the simulation in seconds")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    work = os.path.abspath(args.work or os.path.join(build, "helper_lanes"))
    os.makedirs(work, exist_ok=True)
    os.chdir(ROOT)
    started = time.time()

    try:
        # Build the simulation
        netlist = os.path.join(build, "hussar_aar", "6_final.v")
        partition_netlist = os.path.join(build, "aar_partition", "6_final.v")
        say(TOOL, f"netlists {netlist} and {partition_netlist}")
        sources, wrapper, _, _ = prepare_netlists("hussar_aar", netlist, partition_netlist, work)
        rename_top(sources, wrapper)
        executable = compile_bench(kit_model_files() + macro_model_files() + sources, work, args.jobs)

        # Run the test from a random start
        log_path = os.path.join(work, f"{TEST}.log")
        command = [executable, f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", f"+test={TEST}",
                   "+period_ns=1"]
        say(TOOL, f"simulating {' '.join(command[1:])}, log {log_path}")
        begun = time.time()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"the simulation ran past {args.timeout} s")
        say(TOOL, f"simulated in {time.time() - begun:.0f} s")
    except CannotRun as error:
        say(TOOL, f"cannot run: {error}")
        say(TOOL, "FAIL")
        return 2

    # Judge by the bench's verdict
    with open(log_path) as output:
        lines = output.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:5]:
        say(TOOL, line)
    if len(errors) > 5:
        say(TOOL, f"{len(errors) - 5} more ERROR lines in {log_path}")
    for line in lines:
        if line.startswith("[") and "helper lanes" in line:
            say(TOOL, line)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    reasons = []
    if result.returncode != 0:
        reasons.append(f"the simulation exited with {result.returncode}")
    if not verdicts:
        reasons.append("no verdict from the testbench")
    elif verdicts[-1] != "BENCH PASS":
        reasons.append(verdicts[-1])
    for reason in reasons:
        say(TOOL, reason)
    say(TOOL, f"{TEST} on the netlists in {time.time() - started:.0f} s: {'FAIL' if reasons else 'PASS'}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
