#!/usr/bin/env python3
# Test enable check of a final netlist

import argparse
import os
import sys
import time

from scan_shift import (CLOCK_GATE, LEVELS, ROOT, SCAN_FLOP, CannotRun, X, isolated_spares, macro_outputs,
                        module_ports, parse_function, port_bits, read_instances, read_liberty_cells, read_text,
                        same_function_cells, say, setting, ternary_table)

TOOL = "check_test_enable"


def buffer_kinds(library):
    kinds = set()
    for kind, cell in library.items():
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            continue
        function = next(iter(cell["outputs"].values()))
        if function and ternary_table(parse_function(function), cell["inputs"]) == [0, 1, X]:
            kinds.add(kind)
    return kinds


def output_pins(kind, library, macros):
    if kind in library:
        return set(library[kind]["outputs"])
    if CLOCK_GATE.match(kind):
        return {"GCLK"}
    if SCAN_FLOP.match(kind) or kind.startswith("DFF"):
        return {"QN"}
    return macros.get(kind, set())


def trace_to_port(net, drivers, buffers, port):
    # Follow buffers back from the net; anything else ends the path
    path = []
    while net != port:
        if net not in drivers:
            return False, path, f"net {net} has no cell driver and is not the {port} port"
        kind, name, source = drivers[net]
        if kind not in buffers:
            return False, path, f"net {net} is driven by {name} ({kind}), which is not a buffer"
        path.append(name)
        net = source
    return True, path, ""


def main():
    parser = argparse.ArgumentParser(description="Check that scan_en alone, through buffers, drives the test enable "
                                                 "of every clock gate and scan flop, and that the partition has no "
                                                 "test_mode port.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--build", help="build folder, default $BUILD or build")
    parser.add_argument("--netlist", help="default $NETLIST or BUILD/LEVEL/6_final.v")
    args = parser.parse_args()

    level = args.level
    os.chdir(ROOT)
    build = setting(args.build, "BUILD", "build")
    netlist = setting(args.netlist, "NETLIST", f"{build}/{level}/6_final.v")
    started = time.time()
    failed = 0
    checks = 0

    try:
        # Read the netlist and the cells
        say(TOOL, f"{level}: netlist {netlist}")
        text = same_function_cells(read_text(netlist))
        ports = module_ports(text, level)
        instances, assignments = read_instances(text, level)
        library = read_liberty_cells()
        buffers = buffer_kinds(library)
        macros = macro_outputs()
        if "scan_en" not in ports or ports["scan_en"]["direction"] != "input":
            raise CannotRun("the netlist has no scan_en input")

        # Find the driver of every net
        drivers = {}
        for kind, name, pins in instances:
            outputs = output_pins(kind, library, macros)
            inputs = [nets[0] for pin, nets in pins.items() if pin not in outputs and len(nets) == 1]
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        drivers[net] = (kind, name, inputs[0] if len(inputs) == 1 else None)
        for left, right in assignments:
            drivers[left] = ("assign", f"assign {left}", right)
        buffers.add("assign")

        # Collect the test enable pins
        # Isolated spare flops have every input tied and are on no chain, so their SE is not traced.
        port_nets = {bit for bits in port_bits(ports).values() for bit in bits}
        spares = isolated_spares(instances, assignments, port_nets, library)
        say(TOOL, f"{level}: {len(spares)} isolated spare flops left out")
        sinks = []
        for kind, name, pins in instances:
            if CLOCK_GATE.match(kind):
                sinks.append(("clock gate", name, pins.get("SE", [None])[0]))
            elif SCAN_FLOP.match(kind) and name not in spares:
                sinks.append(("scan flop", name, pins.get("SE", [None])[0]))
            elif kind == "aar_partition":
                sinks.append(("partition", name, pins.get("scan_en", [None])[0]))
        say(TOOL, f"{len(instances)} cells read, {len(buffers) - 1} buffer cells in the library")

        # Trace every test enable back to scan_en
        for group in ("clock gate", "scan flop", "partition"):
            members = [sink for sink in sinks if sink[0] == group]
            if not members:
                continue
            misses = []
            longest = 0
            for _, name, net in members:
                if net is None:
                    misses.append((name, "its test enable pin is unconnected"))
                    continue
                passed, path, reason = trace_to_port(net, drivers, buffers, "scan_en")
                if passed:
                    longest = max(longest, len(path))
                else:
                    misses.append((name, reason))
            checks += 1
            failed += 1 if misses else 0
            say(TOOL, f"{level}: {len(members)} {group}s, {len(members) - len(misses)} with their test enable from "
                      f"scan_en through buffers alone, at most {longest}: {'FAIL' if misses else 'PASS'}")
            for name, reason in misses[:5]:
                say(TOOL, f"{level}: {name}: {reason}")
        if not any(sink[0] == "clock gate" for sink in sinks):
            raise CannotRun("the netlist has no clock gate")

        # The partition takes no test_mode
        checks += 1
        if level == "aar_partition":
            found = "test_mode" in ports
            say(TOOL, f"{level}: test_mode port {'present' if found else 'absent'}: {'FAIL' if found else 'PASS'}")
        else:
            connected = [name for kind, name, pins in instances if kind == "aar_partition" and "test_mode" in pins]
            found = bool(connected)
            say(TOOL, f"{level}: {len(connected)} partitions with a test_mode pin: {'FAIL' if found else 'PASS'}")
        failed += 1 if found else 0
    except CannotRun as error:
        say(TOOL, f"cannot run: {error}")
        say(TOOL, f"{level}: FAIL")
        return 2

    say(TOOL, f"{checks - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    say(TOOL, f"{level}: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
