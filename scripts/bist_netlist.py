#!/usr/bin/env python3
# Memory test on the final netlists

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import (ROOT, CannotRun, compile_simulation, kit_model_files, macro_model_files, prepare_netlists,
                        say)
from four_state import rtl_files

TOOL = "bist_netlist"
PARTITIONS = 4
REGFILES = 8
TILE_BUFFERS = 2
KIT_OA_MODEL = "asap7sc7p5t_OA_RVT_TT_201020.v"

# One faulty macro a case: the instance path below the top, the bit that the
# ring must report in registers 0x10 to 0x14, and the fault model's kind.
# The partition's cells sit one level down, below the port wrapper's own
# instance, in the netlist view only.
CASES = {
    "good": None,
    "regfile": {"partition": 2, "path": "entry[1].pair[1]", "bit": 8 * 2 + 2 * 1 + 1, "kind": "stuck"},
    "regfile_coupling": {"partition": 1, "path": "entry[2].pair[0]", "bit": 8 * 1 + 2 * 2 + 0,
                         "kind": "coupling"},
    "tile_buffer": {"partition": None, "path": "u_hub.u_tile_buffer.u_ram_1", "bit": 32 + 1, "kind": "stuck"},
    "tile_buffer_coupling": {"partition": None, "path": "u_hub.u_tile_buffer.u_ram_0", "bit": 32 + 0,
                             "kind": "coupling"},
}
DEFAULT_CASES = tuple(CASES)


def fault_text(case, view):
    if case["partition"] is None:
        return case["path"]
    below = ".netlist." if view == "netlist" else "."
    return f"u_partition_{case['partition']}{below}{case['path']}"


def macro_names(text, cell):
    return re.findall(r"^\s*" + cell + r"\s+\\?(\S+)\s*\(", text, re.M)


# Hold the netlists to the 34 macros and the fault targets
def check_macros(netlist, partition_netlist):
    with open(netlist) as source:
        top = macro_names(source.read(), "fakeram_256x128")
    with open(partition_netlist) as source:
        partition = macro_names(source.read(), "fakeregfile_128x64")
    say(TOOL, f"{len(partition)} register files in the partition netlist, {len(top)} tile buffers in the top's")
    if len(partition) != REGFILES or len(top) != TILE_BUFFERS:
        raise CannotRun(f"expected {REGFILES} register files and {TILE_BUFFERS} tile buffers")
    for name, case in CASES.items():
        if case is None:
            continue
        names = top if case["partition"] is None else partition
        if f"{case['path']}.u_macro" not in names and f"{case['path']}.u_regfile.u_macro" not in names:
            raise CannotRun(f"case {name}: no macro {case['path']} in the netlist")


def build_sources(view, build, work):
    os.makedirs(work, exist_ok=True)
    if view == "rtl":
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CannotRun("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
        oa_model = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", KIT_OA_MODEL)
        if not os.path.isfile(oa_model):
            raise CannotRun(f"no cell model file {oa_model}")
        return rtl_files("hussar_aar") + [oa_model], "hussar_aar"
    netlist = os.path.join(build, "hussar_aar", "6_final.v")
    partition_netlist = os.path.join(build, "aar_partition", "6_final.v")
    say(TOOL, f"netlists {netlist} and {partition_netlist}")
    for path in (netlist, partition_netlist):
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
    check_macros(netlist, partition_netlist)
    sources, wrapper, _, _ = prepare_netlists("hussar_aar", netlist, partition_netlist, work)
    return kit_model_files() + sources, wrapper


def case_plusargs(name, view, damage):
    case = CASES[name]
    expected = 0 if case is None else 1 << case["bit"]
    plusargs = []
    if case is not None:
        plusargs += [f"+macro_fault={fault_text(case, view)}", f"+macro_fault_kind={case['kind']}"]
    if damage == "expect":
        expected = 0
    plusargs.append(f"+expect_fail={expected:09x}")
    return plusargs


# Judge a run by the bench's verdict and by the fault model's own report
def judge(name, view, lines, returncode):
    case = CASES[name]
    reasons = []
    if returncode != 0:
        reasons.append(f"vvp exited with {returncode}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        reasons.append("no verdict from the testbench")
    elif verdicts[-1] != "BENCH PASS":
        reasons.append(verdicts[-1])
    faulted = [line.split(":")[0] for line in lines
               if line.endswith(": bit 5 stuck at 1") or line.endswith(": a rise of bit 5 in word 96 sets bit 5 in word 32")]
    if case is None and faulted:
        reasons.append(f"fault model active in {', '.join(faulted)}")
    if case is not None:
        text = fault_text(case, view)
        if len(faulted) != 1 or text not in faulted[0]:
            reasons.append(f"fault expected in one macro under {text}, models report {faulted or 'none'}")
    for line in lines:
        if re.match(r"^bist: (state [0-9a-f]{2} after|frag_ready low)", line):
            say(TOOL, f"{name}: {line[len('bist: '):]}")
        if line.startswith("ERROR"):
            say(TOOL, f"{name}: {line}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Run the memory test of all 34 macros from the register ring.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="folder with hussar_aar/6_final.v and aar_partition/6_final.v, default build/")
    parser.add_argument("--work", help="default BUILD/bist")
    parser.add_argument("--view", choices=("netlist", "rtl"), default="netlist")
    parser.add_argument("--cases", default=",".join(DEFAULT_CASES),
                        help=f"comma-separated, from {', '.join(CASES)}")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once, one core each")
    parser.add_argument("--timeout", type=int, default=7200, help="limit of each simulation in seconds")
    parser.add_argument("--break", dest="damage", choices=("expect",),
                        help="expect no failure in every case, so that a case with a fault must fail")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    work = os.path.abspath(args.work or os.path.join(build, "bist"))
    names = [name for name in args.cases.split(",") if name]
    os.chdir(ROOT)
    started = time.time()

    try:
        unknown = [name for name in names if name not in CASES]
        if unknown or not names:
            raise CannotRun(f"unknown cases {unknown}")
        if args.damage == "expect":
            say(TOOL, "BREAK: every case expects no failure")

        # Build the simulation
        sources, wrapper = build_sources(args.view, build, work)
        testbench = os.path.join(ROOT, "tb", "gate", "bist_netlist_tb.sv")
        executable = compile_simulation(TOOL, [testbench] + macro_model_files() + sources, "bist_netlist_tb",
                                        [f"DUT={wrapper}"], work, f"bist_{args.view}")

        # Run the cases, a few at once
        waiting = list(names)
        running = {}
        results = {}
        while waiting or running:
            while waiting and len(running) < max(1, args.jobs):
                name = waiting.pop(0)
                plusargs = case_plusargs(name, args.view, args.damage)
                log_path = os.path.join(work, f"{args.view}_{name}.log")
                say(TOOL, f"{name}: simulating {' '.join(plusargs)}, log {log_path}")
                log = open(log_path, "w")
                process = subprocess.Popen(["vvp", "-n", executable] + plusargs, stdout=log,
                                           stderr=subprocess.STDOUT)
                running[name] = (process, log, log_path, time.time())
            time.sleep(2)
            for name in list(running):
                process, log, log_path, begun = running[name]
                elapsed = time.time() - begun
                if process.poll() is None and elapsed < args.timeout:
                    continue
                if process.poll() is None:
                    process.kill()
                    process.wait()
                    log.close()
                    results[name] = ([f"ran past {args.timeout} s"], elapsed)
                else:
                    log.close()
                    with open(log_path) as output:
                        lines = output.read().splitlines()
                    results[name] = (judge(name, args.view, lines, process.returncode), elapsed)
                del running[name]
                reasons, elapsed = results[name]
                say(TOOL, f"{name}: simulated in {elapsed:.0f} s: {'FAIL' if reasons else 'PASS'}")
                for reason in reasons:
                    say(TOOL, f"{name}: {reason}")
    except CannotRun as error:
        say(TOOL, f"cannot run: {error}")
        say(TOOL, f"{args.view}: FAIL")
        return 2

    # Summary
    failed = [name for name in names if results[name][0]]
    for name in names:
        case = CASES[name]
        where = "no fault" if case is None else f"{case['kind']} fault in {fault_text(case, args.view)}"
        say(TOOL, f"{name} ({where}): {'FAIL' if results[name][0] else 'PASS'}")
    say(TOOL, f"{len(names) - len(failed)} passed, {len(failed)} failed in {time.time() - started:.0f} s")
    say(TOOL, f"{args.view}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
