#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("aar_partition", "hussar_aar")
# Kit models of the logic and physical cells. The flops come from
# tb/cell_models, because the kit's flop models race in a zero-delay netlist,
# and the clock gate from there too, as at RTL.
KIT_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
)
PARTITION_CHAINS = 4
PARTITIONS = 4


class CannotRun(Exception):
    pass


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


def setting(value, variable, default):
    if value:
        return value
    return os.environ.get(variable) or default


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = [os.path.join(folder, name) for name in KIT_MODELS]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"no cell model file {path}")
    return files


def own_model_folder():
    return os.path.join(ROOT, "tb", "cell_models")


def macro_model_files():
    folder = os.path.join(ROOT, "rtl", "macro_models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))


# Chain lists

def read_chain_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = []
    left_out = None
    current = None
    header = re.compile(r"^chain (\d+) clock (\S+) scan_in\[(\d+)\] to scan_out\[(\d+)\] (\d+) flops$")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = header.match(line)
            if match:
                index, clock, port_in, port_out, length = match.groups()
                if port_in != port_out:
                    raise CannotRun(f"{path}:{number}: chain {index} enters and leaves on different ports")
                current = {"index": int(index), "clock": clock, "port": int(port_in),
                           "length": int(length), "flops": []}
                chains.append(current)
                continue
            match = re.match(r"^left out (\d+) flops$", line)
            if match:
                left_out = int(match.group(1))
                current = None
                continue
            if line.startswith("  ") and current is not None:
                current["flops"].append(line.strip())
                continue
            if line.startswith("  ") and left_out is not None:
                continue
            raise CannotRun(f"{path}:{number}: unreadable line: {line}")
    if not chains or left_out is None:
        raise CannotRun(f"{path}: no chains or no left-out section")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                            f"under a header of {chain['length']}")
    return chains


def level_chains(level, chain_path, partition_chain_path):
    own = read_chain_list(chain_path)
    if level == "aar_partition":
        return own
    chains = []
    for partition in range(PARTITIONS):
        for chain in read_chain_list(partition_chain_path):
            if chain["port"] >= PARTITION_CHAINS:
                raise CannotRun(f"{partition_chain_path}: chain on scan_in[{chain['port']}]")
            chains.append({"index": len(chains), "clock": chain["clock"],
                           "port": PARTITION_CHAINS * partition + chain["port"],
                           "length": chain["length"], "flops": chain["flops"],
                           "where": f"u_partition_{partition} chain {chain['index']}"})
    for chain in own:
        chain["where"] = f"top chain {chain['index']}"
        chains.append(chain)
    return chains


# Netlists

def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as source:
        return source.read()


def same_function_cells(text):
    # The kit's models exist for RVT alone, and its LVT and SLVT cells have the
    # same functions under the same names, so every cell is read as its RVT twin.
    return re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)


def module_ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise CannotRun(f"the netlist has no module {module}")
    body = text[match.end():]
    end = re.search(r"^endmodule", body, re.M)
    body = body[:end.start()] if end else body
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(body):
        if name.startswith("\\"):
            bit = re.match(r"^\\(\w+)\[(\d+)\]$", name)
            if not bit:
                raise CannotRun(f"unexpected port name {name} in {module}")
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, {"direction": direction, "bits": set(), "escaped": True})
            entry["bits"].add(index)
        elif high:
            ports[name] = {"direction": direction, "bits": set(range(int(low), int(high) + 1)), "escaped": False}
        else:
            ports[name] = {"direction": direction, "bits": None, "escaped": False}
    if not ports:
        raise CannotRun(f"no ports found on {module}")
    return ports


def write_port_wrapper(path, wrapper, module, ports):
    # Netlists from OpenROAD name every bus bit as its own port, so the
    # testbenches reach them through a wrapper with the RTL's vectors.
    lines = [f"// Vector ports of the {module} netlist", "", f"module {wrapper} ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines.append(");")
    lines.append("")
    connections = []
    for name in sorted(ports):
        entry = ports[name]
        if entry["bits"] is None:
            lines.append(f"  {entry['direction']} {name};")
            connections.append(f"    .{name}({name})")
            continue
        bits = entry["bits"]
        if bits != set(range(max(bits) + 1)):
            raise CannotRun(f"port {name} of {module} has gaps in its bits")
        lines.append(f"  {entry['direction']} [{max(bits)}:0] {name};")
        if entry["escaped"]:
            for bit in sorted(bits):
                connections.append(f"    .\\{name}[{bit}] ({name}[{bit}])")
        else:
            connections.append(f"    .{name}({name})")
    lines.append("")
    lines.append(f"  {module} netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def scan_flop_names(text):
    names = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
    return {name.lstrip("\\") for name in names}


def listed_flop_names(chains):
    return {flop.replace("\\[", "[").replace("\\]", "]") for chain in chains for flop in chain["flops"]}


def verilog_name(flop):
    name = flop.replace("\\[", "[").replace("\\]", "]")
    return name if re.match(r"^[A-Za-z_]\w*$", name) else "\\" + name


def swap_scan_inputs(text, first, second):
    nets = []
    for flop in (first, second):
        escaped = verilog_name(flop)
        pattern = re.compile(r"(\bSDFHx\d_ASAP7_75t_\w+\s+" + re.escape(escaped) + r"\s+\((?:(?!\);).)*?\.SI\()([^()]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            raise CannotRun(f"cannot find the SI pin of {flop} in the netlist")
        nets.append((pattern, match.group(2)))
    for (pattern, _), (_, net) in zip(nets, reversed(nets)):
        text = pattern.sub(lambda match, net=net: match.group(1) + net + match.group(3), text, count=1)
    return text


def prepare_netlists(level, netlist, partition_netlist, work, break_si=None):
    os.makedirs(work, exist_ok=True)
    texts = {level: read_text(netlist)}
    if level == "hussar_aar":
        texts["aar_partition"] = read_text(partition_netlist)
        if re.search(r"^module\s+aar_partition\b", texts["hussar_aar"], re.M):
            raise CannotRun(f"{netlist} defines aar_partition itself; expected a black box")
    files = []
    flops = {}
    for name, text in texts.items():
        module = name
        flops[name] = scan_flop_names(text)
        text = same_function_cells(text)
        if break_si and module == break_si[0]:
            text = swap_scan_inputs(text, break_si[1], break_si[2])
        ports = module_ports(text, module)
        if module == level:
            wrapper = f"{level}_ports"
            top_ports = ports
        else:
            # The top's netlist connects the partition by vectors, so the
            # partition's cells are renamed and wrapped under its own name.
            wrapper = module
            text = re.sub(r"^module\s+" + module + r"\b", f"module {module}_cells", text, count=1, flags=re.M)
            module = f"{module}_cells"
        path = os.path.join(work, f"{name}_netlist.v")
        with open(path, "w") as output:
            output.write(text)
        wrapper_path = os.path.join(work, f"{wrapper}.v")
        write_port_wrapper(wrapper_path, wrapper, module, ports)
        files += [path, wrapper_path]
    return files, f"{level}_ports", top_ports, flops


def compile_simulation(tool, sources, top, defines, work, log_name):
    executable = os.path.join(work, f"{log_name}.vvp")
    command = ["iverilog", "-g2012", "-o", executable, "-s", top, "-y", own_model_folder()]
    command += [f"-D{define}" for define in defines]
    command += sources
    say(tool, f"compiling {len(sources)} files with Icarus Verilog")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise CannotRun("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun("iverilog timed out")
    with open(os.path.join(work, f"{log_name}.compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        raise CannotRun(f"iverilog failed, see {work}/{log_name}.compile.log")
    say(tool, f"compiled in {time.time() - started:.0f} s")
    return executable


def run_simulation(tool, executable, plusargs, work, log_name, timeout):
    command = ["vvp", "-n", executable] + plusargs
    say(tool, "simulating: " + " ".join(command[2:]))
    started = time.time()
    log_path = os.path.join(work, f"{log_name}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("vvp is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"vvp ran past {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"vvp exited with {result.returncode}, see {log_path}")
    say(tool, f"simulated in {time.time() - started:.0f} s, log {log_path}")
    with open(log_path) as log:
        return log.read().splitlines()


# Shift patterns and their check

def write_patterns(path, width, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(path, "w") as output:
        for row in rows:
            output.write("".join(str(row[bit]) for bit in reversed(range(width))) + "\n")
    return rows


def read_samples(lines, width, cycles):
    samples = {"clk": [None] * cycles, "ring_clk": [None] * cycles}
    finished = False
    for line in lines:
        match = re.match(r"^SAMPLE (clk|ring_clk) (\d+) ([01xzXZ]+)$", line)
        if match:
            clock, cycle, bits = match.group(1), int(match.group(2)), match.group(3).lower()
            if len(bits) != width or cycle >= cycles:
                raise CannotRun(f"unexpected sample line: {line}")
            samples[clock][cycle] = bits
        elif line.startswith("SHIFT DONE"):
            finished = True
    if not finished:
        raise CannotRun("the testbench did not finish its shift")
    return samples


def find_length(outputs, inputs, longest):
    for delay in range(0, longest + 1):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ inverted)
                   for cycle in range(delay, len(outputs))):
                return delay, inverted
    return None, None


def check_chain(chain, samples, rows, width, longest):
    clock = chain["clock"]
    if clock not in samples:
        raise CannotRun(f"chain {chain['index']} is on clock {clock}, which the testbench does not drive")
    column = width - 1 - chain["port"]
    if any(row is None for row in samples[clock]):
        raise CannotRun(f"samples of {clock} are missing")
    outputs = [row[column] for row in samples[clock]]
    inputs = [row[chain["port"]] for row in rows]
    length = chain["length"]
    inverted = length % 2
    checked = outputs[length:]
    unknown = sum(1 for bit in checked if bit not in "01")
    mismatches = sum(1 for cycle in range(length, len(outputs))
                     if outputs[cycle] != str(inputs[cycle - length] ^ inverted))
    found, found_inverted = find_length(outputs, inputs, longest)
    passed = (mismatches == 0 and unknown == 0 and found == length and found_inverted == inverted
              and len(checked) >= 2 * length)
    return {"found": found, "found_inverted": found_inverted, "inverted": inverted,
            "compared": len(checked), "unknown": unknown, "mismatches": mismatches, "passed": passed}


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="default $NETLIST or build/LEVEL/6_final.v")
    parser.add_argument("--chains", help="default $CHAINS or build/LEVEL/scan_chains.txt")
    parser.add_argument("--partition-netlist", help="top only, default $PARTITION_NETLIST or build/aar_partition/6_final.v")
    parser.add_argument("--partition-chains", help="top only, default $PARTITION_CHAINS or build/aar_partition/scan_chains.txt")
    parser.add_argument("--work", help="default $WORK or build/scan/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--break", dest="damage", choices=("length", "si"),
                        help="damage the input on purpose to show that the check fails: add one flop to the "
                             "first chain's listed length, or swap the SI nets of the middle flops of the "
                             "first two chains in the simulated copy of the netlist")
    args = parser.parse_args()

    tool = "scan_shift"
    level = args.level
    os.chdir(ROOT)
    netlist = setting(args.netlist, "NETLIST", f"build/{level}/6_final.v")
    chain_path = setting(args.chains, "CHAINS", f"build/{level}/scan_chains.txt")
    partition_netlist = setting(args.partition_netlist, "PARTITION_NETLIST", "build/aar_partition/6_final.v")
    partition_chain_path = setting(args.partition_chains, "PARTITION_CHAINS", "build/aar_partition/scan_chains.txt")
    work = setting(args.work, "WORK", f"build/scan/{level}")
    started = time.time()

    try:
        # Read the chains
        say(tool, f"{level}: netlist {netlist}, chains {chain_path}")
        if level == "hussar_aar":
            say(tool, f"{level}: partition netlist {partition_netlist}, chains {partition_chain_path}")
        chains = level_chains(level, chain_path, partition_chain_path)
        ports = sorted(chain["port"] for chain in chains)
        if len(set(ports)) != len(ports):
            raise CannotRun("two chains share a scan port")
        clocks = sorted({chain["clock"] for chain in chains})
        say(tool, f"{len(chains)} chains on {', '.join(clocks)}, "
                  f"{sum(chain['length'] for chain in chains)} flops")

        # Damage the input on request
        break_si = None
        if args.damage == "length":
            chains[0]["length"] += 1
            say(tool, f"BREAK: chain on scan_out[{chains[0]['port']}] listed as {chains[0]['length']} flops")
        elif args.damage == "si":
            first, second = (chain["flops"][chain["length"] // 2] for chain in chains[:2])
            module = "aar_partition" if chains[0].get("where", "").startswith("u_partition") else level
            break_si = (module, first, second)
            say(tool, f"BREAK: SI nets of {first} and {second} swapped in {module}")

        # Build the simulation
        os.makedirs(work, exist_ok=True)
        sources, wrapper, netlist_ports, netlist_flops = prepare_netlists(level, netlist, partition_netlist,
                                                                          work, break_si)
        width = max(netlist_ports["scan_in"]["bits"]) + 1
        if max(ports) >= width:
            raise CannotRun(f"a chain uses scan_in[{max(ports)}], beyond the netlist's {width} ports")

        # Hold the chain lists to the netlists
        failed = 0
        unchained = sorted(set(range(width)) - set(ports))
        failed += bool(unchained)
        say(tool, f"{width} scan ports, {len(unchained)} without a chain"
                  f"{' ' + str(unchained) if unchained else ''}: {'FAIL' if unchained else 'PASS'}")
        for module, flops in netlist_flops.items():
            listed = listed_flop_names([chain for chain in chains
                                        if chain.get("where", "").startswith("u_partition") == (module != level)])
            unlisted = len(flops - listed)
            missing = len(listed - flops)
            verdict = "PASS" if unlisted == 0 and missing == 0 else "FAIL"
            failed += verdict == "FAIL"
            say(tool, f"{module}: {len(flops)} scan flops in the netlist, {len(listed)} on its chains, "
                      f"{unlisted} not listed, {missing} listed but absent: {verdict}")

        # Write the patterns and build the testbench
        longest = max(chain["length"] for chain in chains)
        cycles = 3 * longest + 64
        pattern_path = os.path.join(work, "patterns.txt")
        rows = write_patterns(pattern_path, width, cycles, args.seed)
        ring_mask = sum(1 << chain["port"] for chain in chains if chain["clock"] == "ring_clk")
        other = [chain for chain in chains if chain["clock"] not in ("clk", "ring_clk")]
        if other:
            raise CannotRun(f"chain {other[0]['index']} is on an unknown clock {other[0]['clock']}")
        defines = [f"DUT={wrapper}", f"SCAN_WIDTH={width}"]
        if level == "hussar_aar":
            defines.append("LEVEL_TOP")
        testbench = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.v")
        executable = compile_simulation(tool, [testbench] + kit_model_files() + macro_model_files() + sources,
                                        "scan_shift_tb", defines, work, "scan_shift")

        # Shift
        lines = run_simulation(tool, executable,
                               [f"+patterns={pattern_path}", f"+cycles={cycles}", f"+ring_chains={ring_mask:x}"],
                               work, "scan_shift", args.timeout)
        samples = read_samples(lines, width, cycles)
        if not ring_mask:
            samples.pop("ring_clk")

        # Check every chain
        for chain in chains:
            result = check_chain(chain, samples, rows, width, longest + 8)
            listed = f"{chain['length']}{' inverted' if result['inverted'] else ''}"
            if result["found"] is None:
                found = "no delay that fits"
            else:
                found = f"{result['found']}{' inverted' if result['found_inverted'] else ''}"
            verdict = "PASS" if result["passed"] else "FAIL"
            say(tool, f"scan_out[{chain['port']}] {chain.get('where', 'chain ' + str(chain['index']))} "
                      f"on {chain['clock']}: listed {listed}, found {found}, {result['compared']} bits compared, "
                      f"{result['mismatches']} wrong, {result['unknown']} unknown: {verdict}")
            if not result["passed"]:
                failed += 1
    except CannotRun as error:
        say(tool, f"cannot run: {error}")
        say(tool, f"{level}: FAIL")
        return 2

    checks = len(chains) + len(netlist_flops) + 1
    say(tool, f"{checks - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    say(tool, f"{level}: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
