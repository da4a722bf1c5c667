#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import os
import re
import sys
import time

from scan_shift import (LEVELS, ROOT, CannotRun, compile_simulation, kit_model_files, macro_model_files,
                        prepare_netlists, run_simulation, say, setting)

RTL = {
    "aar_partition": ["rtl/common/*.v", "rtl/partition/*.v"],
    "hussar_aar": ["rtl/common/*.v", "rtl/partition/*.v", "rtl/top/*.v"],
}

# The clk cycle, counted from the assertion of reset, from which every control
# output must be 0 or 1. Reset lasts 50 cycles, and a register with a
# synchronous reset needs a few cycles of it: the partition's reset passes
# its own port register first.
CHECK_FROM = 8

# Damage for --break: cut this output from its driver, or keep the
# partition's reset port register from ever taking the reset
BROKEN_OUTPUT = {"aar_partition": "in_credit", "hussar_aar": "frag_ready"}
RESET_REGISTER = "reset_n"

# Reset selects of the top's two synchronizers, whose outputs drive the
# synchronous resets
SELECTS = {"core": "u_core_reset.u_select", "ring": "u_ring.u_ring_reset_sync.u_select"}


def rtl_files(level):
    files = []
    for pattern in RTL[level]:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CannotRun(f"no RTL matches {pattern}")
        files += found
    return files


def break_rtl(files, level, damage, work):
    if damage == "output":
        # Disconnect the submodule port that drives the output
        output = BROKEN_OUTPUT[level]
        own = os.path.join(ROOT, "rtl", "partition" if level == "aar_partition" else "top", f"{level}.v")
        pattern = r"\.(" + output + r")(\s*)\(\s*" + output + r"\s*\)"
        replacement = r".\1\2()"
    elif damage == "select":
        # Leave test_mode open at the selects of both synchronizers
        own = os.path.join(ROOT, "rtl", "common", "aar_reset_sync.v")
        pattern = r"(\.A1\s*\()\s*test_mode\s*(\))"
        replacement = r"\1\2"
    else:
        own = os.path.join(ROOT, "rtl", "partition", "aar_partition.v")
        pattern = r"(\b" + RESET_REGISTER + r"\s*<=\s*)rst_n\s*;"
        replacement = r"\g<1>1'b1;"
    with open(own) as source:
        text, count = re.subn(pattern, replacement, source.read())
    if count != 1:
        raise CannotRun(f"cannot find the place to break in {own}")
    copy = os.path.join(work, os.path.basename(own))
    with open(copy, "w") as output_file:
        output_file.write(text)
    return [copy if path == own else path for path in files]


def break_netlist(sources, level, damage):
    if damage == "select":
        # Leave test_mode open at the core synchronizer's select
        path = sources[0]
        with open(path) as source:
            text = source.read()
        pattern = r"(\s" + re.escape("\\" + SELECTS["core"]) + r"\s+\((?:(?!\);).)*?\.A1\()[^()]*(\))"
        text, count = re.subn(pattern, r"\1\2", text, count=1, flags=re.S)
    elif damage == "output":
        # Rename the output's net inside the module, so that the port is undriven
        path = sources[0]
        output = BROKEN_OUTPUT[level]
        with open(path) as source:
            text = source.read()
        header_end = text.index(");") + 2
        body = text[header_end:]
        body, count = re.subn(r"(\.\w+\(\s*)" + output + r"(\s*\))", r"\1" + output + r"_cut\2", body)
        body, assigned = re.subn(r"(\bassign\s+)" + output + r"(\s*=)", r"\1" + output + r"_cut\2", body)
        count += assigned
        text = text[:header_end] + body
    else:
        # Tie the D pin of the partition's reset port register high
        path = next(path for path in sources if path.endswith("aar_partition_netlist.v"))
        with open(path) as source:
            text = source.read()
        pattern = r"(\b" + RESET_REGISTER + r"_reg\s+\((?:(?!\);).)*?\.D\()[^()]*(\))"
        text, count = re.subn(pattern, r"\g<1>1'b1\2", text, flags=re.S)
    if count == 0:
        raise CannotRun(f"cannot find the place to break in {path}")
    with open(path, "w") as result:
        result.write(text)


def read_results(lines):
    outputs = []
    selects = []
    opened = None
    finished = False
    for line in lines:
        match = re.match(r"^FOUR_STATE output (\S+) (-?\d+) (\S+)$", line)
        if match:
            outputs.append((match.group(1), int(match.group(2)), match.group(3)))
            continue
        match = re.match(r"^FOUR_STATE select (core|ring) (\d+) (\S+)$", line)
        if match:
            selects.append((match.group(1), int(match.group(2)), match.group(3)))
            continue
        match = re.match(r"^FOUR_STATE opened (-?\d+)$", line)
        if match:
            opened = int(match.group(1))
            continue
        if line.startswith("FOUR_STATE DONE"):
            finished = True
        elif line.startswith("FOUR_STATE ERROR"):
            raise CannotRun(line)
    if not finished or not outputs or opened is None:
        raise CannotRun("the testbench did not finish")
    return outputs, selects, opened


def write_select_paths(level, view, sources, work):
    # Name the selects' outputs for the testbench, in the RTL or in the netlist
    path = os.path.join(work, "select_paths.vh")
    lines = []
    for name, instance in SELECTS.items():
        if view == "rtl":
            reference = f"dut.{instance}.Y"
        else:
            with open(sources[0]) as netlist:
                if not re.search(r"\s" + re.escape("\\" + instance) + r"\s+\(", netlist.read()):
                    raise CannotRun(f"the netlist has no instance {instance}")
            reference = f"dut.netlist.\\{instance} .Y"
        lines.append(f"`define {name.upper()}_SELECT {reference}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def simulate_view(tool, level, view, args, work, damage):
    os.makedirs(work, exist_ok=True)
    defines = []
    if level == "hussar_aar":
        defines.append("LEVEL_TOP")

    # Collect the view's sources
    if view == "rtl":
        sources = rtl_files(level)
        if damage:
            sources = break_rtl(sources, level, damage, work)
        paths = [write_select_paths(level, view, sources, work)] if level == "hussar_aar" else []
        sources = kit_model_files() + sources
        defines.append(f"DUT={level}")
    else:
        netlist = setting(args.netlist, "NETLIST", f"{args.build}/{level}/6_final.v")
        partition_netlist = setting(args.partition_netlist, "PARTITION_NETLIST",
                                    f"{args.build}/aar_partition/6_final.v")
        say(tool, f"{level} netlist: {netlist}" + (f", partition {partition_netlist}" if level == "hussar_aar" else ""))
        sources, wrapper, _, _ = prepare_netlists(level, netlist, partition_netlist, work)
        if damage:
            break_netlist(sources, level, damage)
        paths = [write_select_paths(level, view, sources, work)] if level == "hussar_aar" else []
        sources = kit_model_files() + sources
        defines.append(f"DUT={wrapper}")
    if damage == "output":
        say(tool, f"BREAK: {BROKEN_OUTPUT[level]} cut from its driver in the {view} copy")
    elif damage == "reset":
        say(tool, f"BREAK: the partition's {RESET_REGISTER} register never takes the reset in the {view} copy")
    elif damage == "select":
        where = "both reset selects" if view == "rtl" else SELECTS["core"]
        say(tool, f"BREAK: test_mode left open at {where} in the {view} copy")
    testbench = os.path.join(ROOT, "tb", "four_state", "four_state_tb.v")

    # Simulate from reset
    executable = compile_simulation(tool, paths + [testbench] + macro_model_files() + sources,
                                    "four_state_tb", defines, work, "four_state")
    lines = run_simulation(tool, executable, [f"+check_from={CHECK_FROM}"], work, "four_state", args.timeout)
    outputs, selects, opened = read_results(lines)

    # Judge every control output
    failed = 0
    for name, last_unknown, value in outputs:
        passed = last_unknown < CHECK_FROM
        failed += 0 if passed else 1
        when = "never unknown" if last_unknown < 0 else f"last unknown in cycle {last_unknown}"
        say(tool, f"{view} {name}: {when}, {value} at the end: {'PASS' if passed else 'FAIL'}")
    for name, unknown, value in selects:
        passed = unknown == 0
        failed += 0 if passed else 1
        say(tool, f"{view} {SELECTS[name]}/Y: {unknown} unknown values after the ports are driven, {value} at the end: "
                  f"{'PASS' if passed else 'FAIL'}")
    if level == "hussar_aar" and len(selects) != len(SELECTS):
        raise CannotRun("the testbench reported no reset select")
    if opened < 0:
        failed += 1
        say(tool, f"{view}: the block did not open for traffic within the run: FAIL")
    else:
        say(tool, f"{view}: the block opened for traffic in cycle {opened}")
    return len(outputs) + len(selects) + 1, failed, opened


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--view", choices=("rtl", "netlist", "both"), default="both")
    parser.add_argument("--build", help="build folder, default $BUILD or build")
    parser.add_argument("--netlist", help="default $NETLIST or BUILD/LEVEL/6_final.v")
    parser.add_argument("--partition-netlist",
                        help="top only, default $PARTITION_NETLIST or BUILD/aar_partition/6_final.v")
    parser.add_argument("--work", help="default $WORK or BUILD/four_state/LEVEL")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    parser.add_argument("--break", dest="damage", choices=("output", "reset", "select"),
                        help="damage the simulated copy on purpose to show that the check fails: cut one control "
                             "output from its driver, keep the partition from ever taking its reset, or leave "
                             "test_mode open at the reset selects (the core one alone in the netlist)")
    args = parser.parse_args()

    tool = "four_state"
    level = args.level
    os.chdir(ROOT)
    args.build = setting(args.build, "BUILD", "build")
    if args.damage == "select" and level != "hussar_aar":
        parser.error("the reset selects are in the top alone")
    work = setting(args.work, "WORK", f"{args.build}/four_state/{level}")
    views = ["rtl", "netlist"] if args.view == "both" else [args.view]
    started = time.time()
    say(tool, f"{level}: {' and '.join(views)}, control outputs checked from clk cycle {CHECK_FROM} of reset")

    failed = 0
    checked = 0
    opened = {}
    try:
        for view in views:
            count, view_failed, opened[view] = simulate_view(tool, level, view, args, os.path.join(work, view),
                                                             args.damage)
            checked += count
            failed += view_failed

        # Compare the views
        if len(opened) == 2:
            checked += 1
            same = opened["rtl"] == opened["netlist"]
            failed += 0 if same else 1
            say(tool, f"rtl opened in cycle {opened['rtl']}, netlist in cycle {opened['netlist']}: "
                      f"{'PASS' if same else 'FAIL'}")
    except CannotRun as error:
        say(tool, f"cannot run: {error}")
        say(tool, f"{level}: FAIL")
        return 2

    say(tool, f"{checked - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    say(tool, f"{level}: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
