#!/usr/bin/env python3
# Scan shift and capture simulation

import argparse
import gzip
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
                           "where": f"u_partition_{partition} chain {chain['index']}",
                           "prefix": f"u_partition_{partition}."})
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


def prepare_netlists(level, netlist, partition_netlist, work, break_si=None, edits=()):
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
        for edited, edit in edits:
            if edited == module:
                text = edit(text)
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


# Cell logic

# The capture check evaluates the netlist's own logic from the Liberty
# functions of the kit's cells. X stands for an unknown value.
X = 2
LIBERTY_FILES = (
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_R$")
ASYNC_FLOP = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_R$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_R$")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CannotRun(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif re.match(r"^[A-Za-z_]\w*$", token):
            node = ("pin", token)
        else:
            raise CannotRun(f"unreadable Liberty function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        raise CannotRun(f"unreadable Liberty function {text}")
    return node


def function_value(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - function_value(node[1], values)
    left = function_value(node[1], values)
    right = function_value(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def ternary_table(node, pins):
    # An input at X gives X unless both of its values give the same output.
    # The first input is the most significant digit of the index.
    count = len(pins)
    table = [0] * (3 ** count)
    for index in range(3 ** count):
        digits = []
        rest = index
        for _ in range(count):
            digits.append(rest % 3)
            rest //= 3
        digits.reverse()
        if X in digits:
            weight = 3 ** (count - 1 - digits.index(X))
            low = table[index - 2 * weight]
            high = table[index - weight]
            table[index] = low if low == high else X
        else:
            table[index] = function_value(node, dict(zip(pins, digits)))
    return table


def read_liberty_cells():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*?)"?\s*;')
    cells = {}
    for name in LIBERTY_FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CannotRun(f"no Liberty file {path}")
        stack = []
        pin = {}
        with gzip.open(path, "rt") as liberty:
            for line in liberty:
                opened = line.count("{")
                header = group.match(line) if opened else None
                if header:
                    stack.append(header.groups())
                    if len(stack) == 3 and stack[1][0] == "cell" and header.group(1) == "pin":
                        pin = {"name": header.group(2)}
                stack += [("", "")] * (opened - (1 if header else 0))
                found = attribute.match(line)
                if found and len(stack) == 3 and stack[2][0] == "pin":
                    pin[found.group(1)] = found.group(2).strip()
                for _ in range(line.count("}")):
                    kind, _ = stack.pop()
                    if kind == "pin" and len(stack) == 2 and stack[1][0] == "cell":
                        cell = cells.setdefault(stack[1][1], {"inputs": [], "outputs": {}})
                        if pin.get("direction") == "input":
                            cell["inputs"].append(pin["name"])
                        elif pin.get("direction") == "output":
                            cell["outputs"][pin["name"]] = pin.get("function")
    if not cells:
        raise CannotRun(f"no cells read from the Liberty files in {folder}")
    return cells


def macro_outputs():
    outputs = {}
    for path in macro_model_files():
        with open(path) as source:
            text = source.read()
        for module, body in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            outputs[module] = set(re.findall(r"\boutput\s+(?:wire|reg)?\s*(?:\[\d+:\d+\])?\s*(\w+)", body))
    return outputs


# Flat netlist

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def port_bits(ports):
    bits = {}
    for name, entry in ports.items():
        if entry["bits"] is None:
            bits[name] = [name]
        else:
            bits[name] = [f"{name}[{bit}]" for bit in sorted(entry["bits"], reverse=True)]
    return bits


def read_instances(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"the netlist has no module {module}")
    body = match.group(0)
    body = body[body.index(";") + 1:]
    instances = []
    for kind, name, connections in INSTANCE.findall(body):
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            if nets.startswith("{"):
                pins[pin] = [net_name(net) for net in nets[1:-1].split(",")]
            elif nets:
                pins[pin] = [net_name(nets)]
        instances.append((kind, net_name(name), pins))
    assignments = [(net_name(left), net_name(right)) for left, right in ASSIGNMENT.findall(body)]
    return instances, assignments


TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_R$")


def isolated_spares(instances, assignments, port_nets, library):
    # A spare scan flop has every input on a net that one tie cell alone drives, and its output open
    def is_input(kind, pin):
        if SCAN_FLOP.match(kind):
            return pin in ("CLK", "D", "SE", "SI")
        return kind in library and pin in library[kind]["inputs"]

    users = {}
    for kind, name, pins in instances:
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                users.setdefault(net, []).append((kind, key))
    for left, right in assignments:
        users.setdefault(left, []).append(("assign", "Y"))
        users.setdefault(right, []).append(("assign", "A"))

    def tied(net):
        if net in port_nets:
            return False
        ties = [user for user in users.get(net, []) if not is_input(*user)]
        return len(ties) == 1 and TIE_CELL.match(ties[0][0]) is not None and ties[0][1] in library[ties[0][0]]["outputs"]

    spares = set()
    for kind, name, pins in instances:
        if not SCAN_FLOP.match(kind):
            continue
        inputs = [pins.get(pin, []) for pin in ("CLK", "D", "SE", "SI")]
        outputs = [nets for pin, nets in pins.items() if not is_input(kind, pin)]
        if all(len(nets) == 1 and tied(nets[0]) for nets in inputs) and \
                all(len(users.get(net, [])) == 1 and net not in port_nets for nets in outputs for net in nets):
            spares.add(name)
    return spares


def netlist_spares(level, netlist, partition_netlist, library):
    # Isolated spare flops of each module, by the names that the module's netlist gives them
    paths = {level: netlist}
    if level == "hussar_aar":
        paths["aar_partition"] = partition_netlist
    spares = {}
    for module, path in paths.items():
        text = same_function_cells(read_text(path))
        port_nets = {bit for bits in port_bits(module_ports(text, module)).values() for bit in bits}
        instances, assignments = read_instances(text, module)
        spares[module] = isolated_spares(instances, assignments, port_nets, library)
    return spares


class Design:
    def __init__(self):
        self.index = {}
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def add(self, kind, name, pins, rename, macros):
        connected = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and kind not in macros:
                connected[pin] = self.net(rename(nets[0]))
            else:
                # Vector pins of macros, most significant bit first
                for bit, net in enumerate(nets):
                    connected[f"{pin}[{len(nets) - 1 - bit}]"] = self.net(rename(net))
        self.cells.append((kind, name, connected))


def read_design(level, netlist, partition_netlist, macros):
    text = same_function_cells(read_text(netlist))
    design = Design()
    ports = module_ports(text, level)
    for name, bits in port_bits(ports).items():
        for bit in bits:
            (design.inputs if ports[name]["direction"] == "input" else design.outputs).append(bit)
            design.net(bit)
    instances, assignments = read_instances(text, level)
    partition = None
    for kind, name, pins in instances:
        if kind != "aar_partition":
            design.add(kind, name, pins, lambda net: net, macros)
            continue
        if level != "hussar_aar":
            raise CannotRun(f"{netlist} instantiates aar_partition")
        if partition is None:
            partition_text = same_function_cells(read_text(partition_netlist))
            partition_ports = port_bits(module_ports(partition_text, "aar_partition"))
            partition = read_instances(partition_text, "aar_partition")
        # Inline the partition, with its port nets joined to the top's nets
        joined = {}
        for pin, nets in pins.items():
            if pin not in partition_ports:
                raise CannotRun(f"{name} connects {pin}, which the partition netlist has no port for")
            if len(nets) != len(partition_ports[pin]):
                raise CannotRun(f"{name} connects {len(nets)} nets to the {len(partition_ports[pin])} bits of {pin}")
            joined.update(zip(partition_ports[pin], nets))

        def rename(net, prefix=name, joined=joined):
            return joined[net] if net in joined else f"{prefix}.{net}"
        inner_instances, inner_assignments = partition
        for inner_kind, inner_name, inner_pins in inner_instances:
            design.add(inner_kind, f"{name}.{inner_name}", inner_pins, rename, macros)
        for left, right in inner_assignments:
            design.add("assign", f"{name}.assign.{left}", {"A": [right], "Y": [left]}, rename, macros)
    for left, right in assignments:
        design.add("assign", f"assign.{left}", {"A": [right], "Y": [left]}, lambda net: net, macros)
    return design


# Logic model

def ternary_or(first, second):
    if first == 1 or second == 1:
        return 1
    return 0 if first == 0 and second == 0 else X


def ternary_not(value):
    return X if value == X else 1 - value


class Logic:
    def __init__(self, design, library, macros, spares=frozenset()):
        self.design = design
        self.scan_flops = {}
        self.async_flops = {}
        self.gates = {}
        self.buffers = {}
        self.driver = {}
        entries = []
        tables = {}

        # Sort the cells by kind
        # Isolated spare flops have a tied clock and drive nothing, so they are left out.
        for kind, name, pins in design.cells:
            if name in spares:
                continue
            if SCAN_FLOP.match(kind):
                self.scan_flops[name] = pins
                self.drive(pins.get("QN"), ("flop", name))
            elif ASYNC_FLOP.match(kind):
                self.async_flops[name] = pins
                self.drive(pins.get("QN"), ("flop", name))
            elif CLOCK_GATE.match(kind):
                self.gates[name] = pins
                self.drive(pins.get("GCLK"), ("gate", name))
            elif kind == "assign":
                entries.append(([0, 1, X], [pins["A"]], pins["Y"], name))
                self.buffers[pins["Y"]] = (pins["A"], 0, name)
                self.drive(pins["Y"], ("cell", name))
            elif kind in library:
                cell = library[kind]
                inputs = [pin for pin in cell["inputs"] if pin in pins]
                for pin, function in cell["outputs"].items():
                    if pin not in pins:
                        continue
                    if not function:
                        raise CannotRun(f"cell {kind} ({name}) has no function for {pin}")
                    if len(inputs) != len(cell["inputs"]):
                        raise CannotRun(f"cell {name} ({kind}) has unconnected inputs")
                    key = (kind, pin)
                    if key not in tables:
                        tables[key] = ternary_table(parse_function(function), cell["inputs"])
                    table = tables[key]
                    entries.append((table, [pins[input_pin] for input_pin in cell["inputs"]], pins[pin], name))
                    if len(inputs) == 1 and table in ([0, 1, X], [1, 0, X]):
                        self.buffers[pins[pin]] = (pins[inputs[0]], table[0], name)
                    self.drive(pins[pin], ("cell", name))
            elif kind in macros:
                for pin, net in pins.items():
                    if pin.split("[")[0] in macros[kind]:
                        self.drive(net, ("macro", name))
            elif pins:
                raise CannotRun(f"no model for cell {kind} ({name})")
        for port in design.inputs:
            self.drive(design.index[port], ("port", port))

        # Order the logic from its sources
        producer = {entry[2]: number for number, entry in enumerate(entries)}
        waiting = [0] * len(entries)
        users = [[] for _ in entries]
        for number, (_, inputs, _, _) in enumerate(entries):
            for net in inputs:
                if net in producer:
                    waiting[number] += 1
                    users[producer[net]].append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        program = []
        while ready:
            number = ready.pop()
            table, inputs, output, _ = entries[number]
            program.append((table, tuple(inputs), output))
            for user in users[number]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(program) != len(entries):
            raise CannotRun(f"{len(entries) - len(program)} cells sit in combinational loops")
        self.program = program
        self.constants = [(design.index[name], value) for name, value in (("1'b0", 0), ("1'b1", 1))
                          if name in design.index]
        self.flop_outputs = [(name, pins["QN"]) for flops in (self.scan_flops, self.async_flops)
                             for name, pins in flops.items() if "QN" in pins]
        self.clocks = {}
        for flops in (self.scan_flops, self.async_flops):
            for name, pins in flops.items():
                self.clocks[name] = self.clock_of(pins["CLK"], name)
        self.gate_clocks = {name: self.clock_of(pins["CLK"], name) for name, pins in self.gates.items()}

    def drive(self, net, source):
        if net is None:
            return
        if net in self.driver:
            raise CannotRun(f"net {self.design.names[net]} has two drivers, {self.driver[net][1]} and {source[1]}")
        self.driver[net] = source

    def trace(self, net):
        # Follow buffers and inverters back to the driver
        inversions = 0
        path = []
        while net in self.buffers:
            net, inverted, name = self.buffers[net]
            inversions ^= inverted
            path.append(name)
        return self.driver.get(net, ("none", self.design.names[net])), inversions, path

    def clock_of(self, net, user):
        gates = []
        inversions = 0
        while True:
            source, inverted, _ = self.trace(net)
            inversions ^= inverted
            if source[0] == "gate":
                gates.append(source[1])
                net = self.gates[source[1]]["CLK"]
                continue
            if source[0] != "port":
                raise CannotRun(f"the clock of {user} comes from {source[0]} {source[1]}, not from a port")
            if inversions:
                raise CannotRun(f"the clock of {user} is inverted on its way from {source[1]}")
            return source[1], gates

    def evaluate(self, inputs, state):
        values = [X] * len(self.design.names)
        for net, value in self.constants:
            values[net] = value
        for port, value in inputs.items():
            values[self.design.index[port]] = value
        for name, net in self.flop_outputs:
            values[net] = state.get(name, X)
        for table, nets, output in self.program:
            index = 0
            for net in nets:
                index = index * 3 + values[net]
            values[output] = table[index]
        return values

    def enabled(self, gates, values):
        # A clock passes only if every gate on its way is open
        result = 1
        for gate in gates:
            pins = self.gates[gate]
            open_ = ternary_or(values[pins["ENA"]], values[pins["SE"]])
            if open_ == 0:
                return 0
            if open_ == X:
                result = X
        return result

    def apply_async(self, inputs, state):
        # Clear or set the asynchronous flops while their pins are low
        for _ in range(4):
            values = self.evaluate(inputs, state)
            changed = False
            for name, pins in self.async_flops.items():
                forced = self.forced(pins, values)
                if forced is not None and state.get(name, X) != forced:
                    state[name] = forced
                    changed = True
            if not changed:
                return values
        raise CannotRun("the asynchronous resets do not settle")

    @staticmethod
    def forced(pins, values):
        reset, set_ = values[pins["RESETN"]], values[pins["SETN"]]
        if set_ == 0:
            return 0
        if reset == 0:
            return 1 if set_ == 1 else X
        if reset == X or set_ == X:
            return X
        return None

    def capture(self, clock, inputs, state, flops=None):
        state = dict(state)
        values = self.apply_async(inputs, state)
        result = dict(state)
        closed = set()
        for name, pins in (self.scan_flops if flops is None else flops).items():
            root, gates = self.clocks[name]
            if root != clock:
                continue
            select, data, scan = values[pins["SE"]], values[pins["D"]], values[pins["SI"]]
            taken = data if select == 0 else scan if select == 1 else (data if data == scan else X)
            after = ternary_not(taken)
            before = state.get(name, X)
            enable = self.enabled(gates, values)
            if enable == 0:
                closed.add(name)
                result[name] = before
            else:
                result[name] = after if enable == 1 or after == before else X
        for name, pins in self.async_flops.items():
            root, gates = self.clocks[name]
            forced = self.forced(pins, values)
            if forced is not None:
                result[name] = forced
            elif root == clock:
                enable = self.enabled(gates, values)
                after = ternary_not(values[pins["D"]])
                result[name] = after if enable == 1 or after == state.get(name, X) else X
        return result, values, closed


# Shift patterns and their check

def write_patterns(path, width, count, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(width)] for _ in range(count)]
    with open(path, "w") as output:
        for row in rows:
            output.write("".join(str(row[bit]) for bit in reversed(range(width))) + "\n")
    return rows


def read_samples(lines, width, count):
    samples = {"clk": [None] * count, "ring_clk": [None] * count}
    finished = set()
    for line in lines:
        match = re.match(r"^SAMPLE (clk|ring_clk) (\d+) ([01xzXZ]+)$", line)
        if match:
            clock, row, bits = match.group(1), int(match.group(2)), match.group(3).lower()
            if len(bits) != width or row >= count:
                raise CannotRun(f"unexpected sample line: {line}")
            samples[clock][row] = bits
        elif line.startswith("SHIFT DONE") or line.startswith("CAPTURE DONE"):
            finished.add(line.split()[0])
        elif line.startswith("SHIFT ERROR"):
            raise CannotRun(line)
    if finished != {"SHIFT", "CAPTURE"}:
        raise CannotRun("the testbench did not finish its shift and capture")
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


# Capture

# Inputs that each testbench drives. Every one of them but the clocks, the
# resets, the test controls and scan_in is held at 0.
TESTBENCH_INPUTS = {
    "aar_partition": {"clk", "rst_n", "scan_en", "scan_in", "in_valid", "in_tile_end", "in_pixel", "in_depth",
                      "in_coverage", "in_color", "px_credit", "cfg_clear_color", "cfg_tolerance", "bist_start"},
    "hussar_aar": {"clk", "rst_n", "frag_valid", "frag_data", "m_axis_tready", "ring_clk", "ring_rst_n",
                   "ring_in_valid", "ring_in_data", "scan_en", "test_mode", "scan_in"},
}
SHIFT_CONTROLS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}

# Capture cycles in the testbench's order. Phase A follows the shift with
# both resets released, phase B asserts one reset at a time from its port.
CAPTURES = {
    "aar_partition": [
        ("A", "clk", None, {"scan_en": 0, "rst_n": 1}),
        ("B", "clk", "rst_n", {"scan_en": 0, "rst_n": 0}),
    ],
    "hussar_aar": [
        ("A", "clk", None, {"scan_en": 0, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}),
        ("A", "ring_clk", None, {"scan_en": 0, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}),
        ("B", "clk", "rst_n", {"scan_en": 0, "test_mode": 1, "rst_n": 0, "ring_rst_n": 1}),
        ("B", "ring_clk", "ring_rst_n", {"scan_en": 0, "test_mode": 1, "rst_n": 1, "ring_rst_n": 0}),
    ],
}

# Registers that a reset port sets in one capture cycle, with their value
# after it in the RTL
RESET_REGISTERS = {
    "aar_partition": {"rst_n": {"reset_n_reg": 0}},
    "hussar_aar": {"rst_n": {"u_hub.u_control.partition_rst_n_reg": 0},
                   "ring_rst_n": {"u_ring.u_node.rst_n_reg": 0}},
}


def testbench_inputs(level, design, controls, row):
    values = {}
    for port in design.inputs:
        base = port.split("[")[0]
        if base not in TESTBENCH_INPUTS[level]:
            values[port] = X
        elif base == "scan_in":
            values[port] = row[int(port[len("scan_in["):-1])]
        else:
            values[port] = controls.get(base, 0)
    return values


def chain_paths(logic, chains):
    # Hold every chain to the netlist and find the inversion of each hop
    for chain in chains:
        names = [chain.get("prefix", "") + flop.replace("\\[", "[").replace("\\]", "]") for flop in chain["flops"]]
        expected = ("port", f"scan_in[{chain['port']}]")
        parity = []
        total = 0
        for name in names:
            if name not in logic.scan_flops:
                raise CannotRun(f"{name} of chain {chain['index']} is no scan flop of the netlist")
            source, inversions, _ = logic.trace(logic.scan_flops[name]["SI"])
            if source != expected:
                raise CannotRun(f"the SI pin of {name} comes from {source[0]} {source[1]}, not from {expected[1]}")
            if logic.clocks[name][0] != chain["clock"]:
                raise CannotRun(f"{name} of a chain on {chain['clock']} is clocked by {logic.clocks[name][0]}")
            total ^= 1 ^ inversions
            parity.append(total)
            expected = ("flop", name)
        port = f"scan_out[{chain['port']}]"
        if port not in logic.design.index:
            raise CannotRun(f"the netlist has no port {port}")
        source, inversions, _ = logic.trace(logic.design.index[port])
        if source != expected:
            raise CannotRun(f"{port} comes from {source[0]} {source[1]}, not from {expected[1]}")
        chain["names"] = names
        chain["parity"] = parity
        chain["out"] = inversions


def shifted_state(chains, rows, first, count):
    state = {}
    last = first + count - 1
    for chain in chains:
        if count < len(chain["names"]):
            raise CannotRun(f"a shift of {count} cycles cannot load chain {chain['index']}")
        for position, name in enumerate(chain["names"]):
            state[name] = rows[last - position][chain["port"]] ^ chain["parity"][position]
    return state


def unloaded_state(chains, samples, width, first):
    observed = {}
    for chain in chains:
        column = width - 1 - chain["port"]
        length = len(chain["names"])
        parity = chain["parity"]
        for position, name in enumerate(chain["names"]):
            row = samples[chain["clock"]][first + length - 1 - position]
            if row is None:
                raise CannotRun(f"samples of {chain['clock']} are missing")
            bit = row[column]
            observed[name] = X if bit not in "01" else int(bit) ^ parity[length - 1] ^ parity[position] ^ chain["out"]
    return observed


def settle_async(logic, inputs, state):
    # The reset synchronizers have seen thousands of shift edges since their
    # reset ended, so step them a few times with every scan flop unknown.
    settled = {name: state.get(name, X) for name in logic.async_flops}
    clocks = sorted({logic.clocks[name][0] for name in logic.async_flops})
    for _ in range(3):
        for clock in clocks:
            settled = logic.capture(clock, inputs, settled, flops={})[0]
    return {name: settled.get(name, X) for name in logic.async_flops}


def run_captures(logic, level, chains, rows, samples, width, cycles, unload):
    design = logic.design
    results = []
    async_state = {}
    phases = {"A": (0, cycles, cycles), "B": (cycles, unload, cycles + unload)}
    for phase, (first, count, unload_first) in phases.items():
        row = rows[first + count - 1]
        state = shifted_state(chains, rows, first, count)
        state.update(settle_async(logic, testbench_inputs(level, design, SHIFT_CONTROLS, row), async_state))
        steps = []
        for step_phase, clock, reset, controls in CAPTURES[level]:
            if step_phase != phase:
                continue
            inputs = testbench_inputs(level, design, controls, row)
            before = state
            state, values, closed = logic.capture(clock, inputs, before)
            steps.append({"phase": phase, "clock": clock, "reset": reset, "controls": controls, "row": row,
                          "before": before, "values": values, "closed": closed})
        observed = unloaded_state(chains, samples, width, unload_first)
        async_state = {name: state.get(name, X) for name in logic.async_flops}
        for step in steps:
            step["after"] = state
            step["observed"] = observed
            results.append(step)
    return results


def judge_captures(tool, logic, level, results, count):
    for step in results:
        clock = step["clock"]
        if step["reset"]:
            label = f"capture {step['phase']} on {clock} with {step['reset']} low"
        else:
            label = f"capture {step['phase']} on {clock}"
        observed = step["observed"]
        after = step["after"]
        flops = [name for name in observed if logic.clocks[name][0] == clock]

        # Clock gates pass on their functional enable alone
        gates = [name for name, (root, _) in logic.gate_clocks.items() if root == clock]
        low = [name for name in gates if step["values"][logic.gates[name]["SE"]] == 0]
        passed = len(low) == len(gates)
        say(tool, f"{label}: {len(gates)} clock gates, SE low at {len(low)}: {count(passed)}")
        if not passed:
            stuck = next(name for name in gates if name not in low)
            value = "X" if step["values"][logic.gates[stuck]["SE"]] == X else step["values"][logic.gates[stuck]["SE"]]
            say(tool, f"{label}: SE of {stuck} is {value}")

        # Every flop whose next value the logic fixes
        known = [name for name in flops if after.get(name, X) != X]
        changed = [name for name in known if after[name] != step["before"].get(name, X)]
        wrong = [name for name in known if observed[name] not in (X, after[name])]
        unknown = [name for name in known if observed[name] == X]
        passed = bool(known) and not wrong and not unknown
        say(tool, f"{label}: {len(flops)} flops, {len(known)} with a value that the netlist's logic gives "
                  f"({len(changed)} of them new), {len(wrong)} wrong, {len(unknown)} unknown, "
                  f"{len(flops) - len(known)} not compared: {count(passed)}")
        for name in (wrong + unknown)[:5]:
            value = "X" if observed[name] == X else 1 - observed[name]
            say(tool, f"{label}: {name} holds {value}, expected {1 - after[name]}")

        # Registers behind a closed clock gate hold their value
        if step["phase"] == "A":
            held = [name for name in step["closed"] if name in observed]
            kept = [name for name in held if observed[name] == step["before"].get(name, X) != X]
            passed = bool(held) and len(kept) == len(held)
            say(tool, f"{label}: {len(held)} flops behind a closed clock gate, {len(kept)} held their value: "
                      f"{count(passed)}")
            continue

        # Registers that the reset port sets alone
        reset = step["reset"]
        released = dict(step["controls"], **{reset: 1})
        asserted = logic.capture(clock, testbench_inputs(level, logic.design, step["controls"], step["row"]), {})[0]
        free = logic.capture(clock, testbench_inputs(level, logic.design, released, step["row"]), {})[0]
        group = [name for name in flops if asserted.get(name, X) != X and asserted[name] != free.get(name, X)]
        taken = [name for name in group if observed[name] == asserted[name]]
        passed = bool(group) and len(taken) == len(group)
        say(tool, f"{label}: {len(group)} flops set by {reset} alone, {len(taken)} took that value: {count(passed)}")
        for name, value in RESET_REGISTERS[level][reset].items():
            state = "X" if observed.get(name, X) == X else 1 - observed[name]
            passed = name in group and asserted[name] == 1 - value and observed[name] == 1 - value
            say(tool, f"{label}: {name} holds {state}, its reset value is {value}: {count(passed)}")


# Damage for --break

def tie_pin(text, instance, pin, value):
    pattern = re.compile(r"(\s" + re.escape(verilog_name(instance)) + r"\s+\((?:(?!\);).)*?\." + pin + r"\()([^()]*)(\))",
                         re.S)
    text, found = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
    if found != 1:
        raise CannotRun(f"cannot find pin {pin} of {instance} in the netlist")
    return text


def open_every_gate(text):
    pattern = re.compile(r"(\bICGx\w+\s+\S+\s+\((?:(?!\);).)*?\.SE\()([^()]*)(\))", re.S)
    text, found = pattern.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    if found == 0:
        raise CannotRun("no clock gate to open in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist, then "
                                                 "capture with both resets released and with each reset asserted.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--build", help="build folder, default $BUILD or build")
    parser.add_argument("--netlist", help="default $NETLIST or BUILD/LEVEL/6_final.v")
    parser.add_argument("--chains", help="default $CHAINS or BUILD/LEVEL/scan_chains.txt")
    parser.add_argument("--partition-netlist",
                        help="top only, default $PARTITION_NETLIST or BUILD/aar_partition/6_final.v")
    parser.add_argument("--partition-chains",
                        help="top only, default $PARTITION_CHAINS or BUILD/aar_partition/scan_chains.txt")
    parser.add_argument("--work", help="default $WORK or BUILD/scan/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--break", dest="damage", choices=("length", "si", "reset", "gate"),
                        help="damage the input on purpose to show that the check fails: add one flop to the "
                             "first chain's listed length, swap the SI nets of the middle flops of the first two "
                             "chains, tie the D pin of the register that the core reset sets to 1, or tie the SE "
                             "pin of every clock gate to 1, in the simulated copy of the netlist")
    args = parser.parse_args()

    tool = "scan_shift"
    level = args.level
    os.chdir(ROOT)
    build = setting(args.build, "BUILD", "build")
    netlist = setting(args.netlist, "NETLIST", f"{build}/{level}/6_final.v")
    chain_path = setting(args.chains, "CHAINS", f"{build}/{level}/scan_chains.txt")
    partition_netlist = setting(args.partition_netlist, "PARTITION_NETLIST", f"{build}/aar_partition/6_final.v")
    partition_chain_path = setting(args.partition_chains, "PARTITION_CHAINS",
                                   f"{build}/aar_partition/scan_chains.txt")
    work = setting(args.work, "WORK", f"{build}/scan/{level}")
    started = time.time()
    checks = [0, 0]

    def count(passed):
        checks[0] += 1
        checks[1] += 0 if passed else 1
        return "PASS" if passed else "FAIL"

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
        edits = []
        if args.damage == "length":
            chains[0]["length"] += 1
            say(tool, f"BREAK: chain on scan_out[{chains[0]['port']}] listed as {chains[0]['length']} flops")
        elif args.damage == "si":
            first, second = (chain["flops"][chain["length"] // 2] for chain in chains[:2])
            module = "aar_partition" if chains[0].get("where", "").startswith("u_partition") else level
            break_si = (module, first, second)
            say(tool, f"BREAK: SI nets of {first} and {second} swapped in {module}")
        elif args.damage == "reset":
            register = next(iter(RESET_REGISTERS[level]["rst_n"]))
            edits.append((level, lambda text: tie_pin(text, register, "D", "1'b1")))
            say(tool, f"BREAK: D of {register} tied to 1 in the simulated copy")
        elif args.damage == "gate":
            edits += [(module, open_every_gate) for module in {level, "aar_partition"}]
            say(tool, "BREAK: SE of every clock gate tied to 1 in the simulated copy")

        # Build the simulation
        os.makedirs(work, exist_ok=True)
        sources, wrapper, netlist_ports, netlist_flops = prepare_netlists(level, netlist, partition_netlist,
                                                                          work, break_si, edits)
        width = max(netlist_ports["scan_in"]["bits"]) + 1
        if max(ports) >= width:
            raise CannotRun(f"a chain uses scan_in[{max(ports)}], beyond the netlist's {width} ports")

        # Hold the chain lists to the netlists
        # Isolated spare flops stay off the chains.
        library = read_liberty_cells()
        spares = netlist_spares(level, netlist, partition_netlist, library)
        unchained = sorted(set(range(width)) - set(ports))
        say(tool, f"{width} scan ports, {len(unchained)} without a chain"
                  f"{' ' + str(unchained) if unchained else ''}: {count(not unchained)}")
        for module, flops in netlist_flops.items():
            listed = listed_flop_names([chain for chain in chains
                                        if chain.get("where", "").startswith("u_partition") == (module != level)])
            spare = (flops & spares[module]) - listed
            unlisted = sorted(flops - listed - spare)
            missing = len(listed - flops)
            say(tool, f"{module}: {len(flops)} scan flops in the netlist, {len(listed)} on its chains, "
                      f"{len(spare)} isolated spares, {len(unlisted)} not listed, {missing} listed but absent: "
                      f"{count(not unlisted and missing == 0)}")
            for name in unlisted[:5]:
                say(tool, f"{module}: {name} is on no chain and is no isolated spare")

        # Read the netlist's logic
        reading = time.time()
        macros = macro_outputs()
        design = read_design(level, netlist, partition_netlist, macros)
        skipped = set(spares[level])
        if level == "hussar_aar":
            skipped |= {f"u_partition_{index}.{name}" for index in range(PARTITIONS) for name in spares["aar_partition"]}
        logic = Logic(design, library, macros, skipped)
        chain_paths(logic, chains)
        say(tool, f"logic of {len(design.cells)} cells read in {time.time() - reading:.0f} s: "
                  f"{len(logic.scan_flops)} scan flops, {len(logic.async_flops)} other flops, "
                  f"{len(logic.gates)} clock gates, {len(logic.program)} logic outputs")
        for port in design.inputs:
            if port.split("[")[0] not in TESTBENCH_INPUTS[level]:
                say(tool, f"input {port} of the netlist is left open by the testbench")

        # Write the patterns and build the testbench
        longest = max(chain["length"] for chain in chains)
        cycles = 3 * longest + 64
        unload = longest
        pattern_path = os.path.join(work, "patterns.txt")
        rows = write_patterns(pattern_path, width, cycles + 2 * unload, args.seed)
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

        # Shift and capture
        lines = run_simulation(tool, executable,
                               [f"+patterns={pattern_path}", f"+cycles={cycles}", f"+unload={unload}",
                                f"+ring_chains={ring_mask:x}"],
                               work, "scan_shift", args.timeout)
        samples = read_samples(lines, width, cycles + 2 * unload)
        if not ring_mask:
            samples.pop("ring_clk")

        # Check every chain's shift
        shifted = {clock: rows_of_clock[:cycles] for clock, rows_of_clock in samples.items()}
        for chain in chains:
            result = check_chain(chain, shifted, rows[:cycles], width, longest + 8)
            listed = f"{chain['length']}{' inverted' if result['inverted'] else ''}"
            if result["found"] is None:
                found = "no delay that fits"
            else:
                found = f"{result['found']}{' inverted' if result['found_inverted'] else ''}"
            say(tool, f"scan_out[{chain['port']}] {chain.get('where', 'chain ' + str(chain['index']))} "
                      f"on {chain['clock']}: listed {listed}, found {found}, {result['compared']} bits compared, "
                      f"{result['mismatches']} wrong, {result['unknown']} unknown: {count(result['passed'])}")

        # Check every capture against the netlist's logic
        judging = time.time()
        results = run_captures(logic, level, chains, rows, samples, width, cycles, unload)
        judge_captures(tool, logic, level, results, count)
        say(tool, f"captures judged in {time.time() - judging:.0f} s")
    except CannotRun as error:
        say(tool, f"cannot run: {error}")
        say(tool, f"{level}: FAIL")
        return 2

    say(tool, f"{checks[0] - checks[1]} passed, {checks[1]} failed in {time.time() - started:.0f} s")
    say(tool, f"{level}: {'PASS' if checks[1] == 0 else 'FAIL'}")
    return 0 if checks[1] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
