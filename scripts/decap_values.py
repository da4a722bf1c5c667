#!/usr/bin/env python3
"""DECAP cell characterization"""
import argparse
import gzip
import math
import os
import re
import shutil
import subprocess
import sys

KIT = '/opt/pdk/asap7'
PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')
WORK = '/var/cache/hussar-aar/decap_char'
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow/lib/decap_values.tsv')

DECAPS = ['DECAPx1', 'DECAPx2', 'DECAPx2b', 'DECAPx4', 'DECAPx6', 'DECAPx10']
FLAVORS = {'L': 'LVT', 'R': 'RVT'}

# Supply and temperature of each corner, as in the NLDM Liberty headers
CORNERS = {'TT': (0.70, 25.0), 'SS': (0.63, 100.0), 'FF': (0.77, 0.0)}

AC_FREQUENCIES = (1e6, 1e7, 1e8, 1e9)
REPORT_FREQUENCY = 1e6
METHOD = 'ngspice_bsimcmg_ac_extracted_op_schematic'

# Convergence at picoampere currents needs gmin and abstol below the ngspice defaults
OPTIONS = '.options gmin=1e-15 abstol=1e-15 tnom=25'

# Seconds per ngspice run, and for a first attempt that has a fallback
TIMEOUT = 120
RETRY_TIMEOUT = 30

DEVICE = re.compile(r'^M(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([np]mos_\w+)\s+(.*)$', re.I)
RESULT = re.compile(r'^RESULT\s+(\S+)\s+(\S+)\s*$')


def say(message):
    print(f'decap_values: {message}', flush=True)


def fail(message):
    print(f'decap_values: error: {message}', file=sys.stderr, flush=True)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f'{what} not found: {path}')
    return path


def need_tool(name):
    path = shutil.which(name)
    if not path:
        fail(f'{name} not found on PATH')
    return path


def compile_model(kit, work):
    source = need_file(os.path.join(kit, 'bsimcmg/bsimcmg.va'), 'BSIM-CMG source')
    target = os.path.join(work, 'bsimcmg.osdi')
    if os.path.isfile(target) and os.path.getmtime(target) >= os.path.getmtime(source):
        say(f'model: reusing {target}')
        return target
    say(f'model: compiling {source} with openvaf')
    run = subprocess.run([need_tool('openvaf'), source, '-o', target],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(target):
        sys.stderr.write(run.stdout + run.stderr)
        fail(f'openvaf failed on {source}')
    return target


def extract_cells(netlist, cells):
    """Return {cell: (ports, devices, text)} with MOS lines turned into OSDI instances."""
    found = {}
    current = None
    with open(netlist) as source:
        for line in source:
            line = line.rstrip('\n')
            words = line.split()
            if words and words[0].lower() == '.subckt':
                name = words[1]
                owner = name.split('%')[0][3:] if name.startswith('PM_') else name
                current = owner if owner in cells else None
                if current and name == current:
                    found.setdefault(current, [None, [], []])[0] = words[2:]
                elif current:
                    found.setdefault(current, [None, [], []])
            if current is None:
                continue
            device = DEVICE.match(line)
            if device:
                # BSIM-CMG takes the fin count, not W, and OSDI devices need the N prefix
                name, drain, gate, source_node, body, model, rest = device.groups()
                length = re.search(r'\bL=(\S+)', rest, re.I)
                fins = re.search(r'\bnfin=(\S+)', rest, re.I)
                if not length or not fins:
                    fail(f'unexpected device line in {netlist}: {line}')
                found[current][1].append((model.lower()[0], gate, float(fins[1])))
                line = f'NM{name} {drain} {gate} {source_node} {body} {model} L={length[1]} NFIN={fins[1]}'
            found[current][2].append(line)
            if words and words[0].lower() == '.ends':
                current = None
    for cell in cells:
        if cell not in found or found[cell][0] is None:
            fail(f'cell {cell} not found in {netlist}')
        if not found[cell][1]:
            fail(f'cell {cell} has no transistors in {netlist}')
    return found


def latched_state(cell, ports, lines, voltage):
    """Return {node: volts} of the cell's latched state, from the DC connectivity of its netlist."""
    # Continuation lines joined
    statements = []
    for line in lines:
        if line.startswith('+') and statements:
            statements[-1] += ' ' + line[1:]
        else:
            statements.append(line)
    # Resistor networks of the parasitic subcircuits
    parasitics = {}
    subcircuit = None
    for statement in statements:
        words = statement.lower().split()
        if not words:
            continue
        if words[0] == '.subckt':
            subcircuit = words[1] if words[1] != cell.lower() else None
            if subcircuit:
                parasitics[subcircuit] = (words[2:], [])
        elif words[0] == '.ends':
            subcircuit = None
        elif subcircuit and words[0].startswith('r'):
            parasitics[subcircuit][1].append((words[1], words[2]))

    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[root(first)] = root(second)

    # Flattened DC nets of the cell
    nodes = set()
    terminals = []
    inside = False
    for statement in statements:
        words = statement.lower().split()
        if not words:
            continue
        if words[0] == '.subckt':
            inside = words[1] == cell.lower()
            continue
        if not inside:
            continue
        if words[0] == '.ends':
            break
        if words[0].startswith('nm'):
            # Only transistor terminals are set, setting the parasitic nodes too stalls the solve
            drain, gate, source, _body, model = words[1:6]
            nodes.update((drain, gate, source))
            terminals.append((model[0], drain, source))
            root(gate)
        elif words[0].startswith('r'):
            join(words[1], words[2])
        elif words[0].startswith('x'):
            name, nets, subcircuit = words[0], words[1:-1], words[-1]
            if subcircuit not in parasitics:
                fail(f'{cell}: unknown subcircuit {subcircuit}')
            pins, resistors = parasitics[subcircuit]
            if len(pins) != len(nets):
                fail(f'{cell}: {name} has {len(nets)} nets for {len(pins)} pins')
            local = dict(zip(pins, nets))
            for first, second in resistors:
                join(local.get(first, f'{name}.{first}'), local.get(second, f'{name}.{second}'))

    # Each diffusion net of a pmos at VDD, of an nmos at VSS
    rails = {}
    for port in ports:
        if port.upper() not in ('VDD', 'VSS'):
            fail(f'cell {cell} has an unexpected port {port}')
        rails[root(port.lower())] = port.upper()
    levels = {}
    for kind, *diffusions in terminals:
        for node in diffusions:
            net = root(node)
            if net in rails:
                continue
            level = voltage if kind == 'p' else 0.0
            if levels.setdefault(net, level) != level:
                fail(f'{cell}: net of {node} joins nmos and pmos diffusions, no latched state')
    state = {}
    for node in nodes:
        net = root(node)
        if net not in rails and net in levels:
            state[node] = levels[net]
    return state


def connect(ports, nets, cell):
    try:
        return ' '.join(nets[port.upper()] for port in ports)
    except KeyError as missing:
        fail(f'cell {cell} has an unexpected port {missing}')


def write_deck(path, osdi, model, cells_file, corner, body, control):
    voltage, temperature = CORNERS[corner]
    lines = [f'{os.path.basename(path)} at {corner}', '.control', f'pre_osdi {osdi}', '.endc',
             f'.include {model}', f'.include {cells_file}', OPTIONS, f'.temp {temperature}']
    with open(path, 'w') as deck:
        deck.write('\n'.join(lines + body + ['.control'] + control + ['quit', '.endc', '.end']) + '\n')


def decap_deck(cell, extracted, voltage, leakage_only=False, nodeset=True):
    # A separate VSS source keeps the extracted netlists at SS from converging, so only the schematic has one
    ground = 'vss' if leakage_only else '0'
    body = [f'vdd vdd 0 {voltage} ac 1',
            f'xd {connect(extracted[cell][0], {"VDD": "vdd", "VSS": ground}, cell)} {cell}']
    # Start the DC solve at the latched state, since the cross-coupled pair also has a degenerate one
    state = latched_state(cell, extracted[cell][0], extracted[cell][2], voltage)
    for device, (kind, gate, _fins) in enumerate(extracted[cell][1]):
        if gate.upper() not in ('VDD', 'VSS') and gate.lower() not in state:
            fail(f'{cell}: no latched state for the gate net {gate} of device {device}')
    if not state:
        fail(f'{cell}: no internal net to set')
    if nodeset:
        body.append('.nodeset ' + ' '.join(f'v(xd.{node})={level:g}' for node, level in sorted(state.items())))
    control = ['op', 'let r = -vdd#branch', 'echo RESULT leak $&r']
    if leakage_only:
        body.append('vss vss 0 0')
        control += ['let r = vss#branch', 'echo RESULT return $&r']
    for device, (kind, gate, _fins) in enumerate(extracted[cell][1]):
        if gate.upper() not in ('VDD', 'VSS'):
            control += [f'let r = v(xd.{gate.lower()})', f'echo RESULT gate.{device}.{kind} $&r']
    if leakage_only:
        return body, control
    control.append(f'ac dec 1 {AC_FREQUENCIES[0]:g} {AC_FREQUENCIES[-1]:g}')
    control.append('let c = -imag(vdd#branch)/(2*pi*frequency)')
    for step in range(len(AC_FREQUENCIES)):
        control += [f'let r = frequency[{step}]', f'echo RESULT freq.{step} $&r',
                    f'let r = c[{step}]', f'echo RESULT cap.{step} $&r']
    return body, control


def decap_simulate(ngspice, stem, cell, cells, voltage, leakage_only, deck_files):
    """Solve from the latched state, then from ngspice's own start where that stalls."""
    for suffix, nodeset in (('', True), ('_free', False)):
        deck = f'{stem}{suffix}.cir'
        write_deck(deck, *deck_files, *decap_deck(cell, cells, voltage, leakage_only, nodeset))
        results, log = simulate(ngspice, deck, retry=nodeset)
        if results is not None:
            return results, log, 'nodeset' if nodeset else 'free'
        say(f'  {cell}: retrying without the .nodeset')


def inverter_deck(cell, extracted, voltage, stimulus):
    nets = {'VDD': 'vdd', 'VSS': '0', 'A': 'a', 'Y': 'y'}
    body = [f'vdd vdd 0 {voltage}', f'va a 0 {stimulus}',
            f'xi {connect(extracted[cell][0], nets, cell)} {cell}']
    if stimulus.startswith('pwl'):
        control = ['tran 0.05p 200p',
                   'meas tran charge_rise integ va#branch from=15e-12 to=95e-12',
                   'meas tran charge_fall integ va#branch from=95e-12 to=195e-12',
                   'echo RESULT rise $&charge_rise', 'echo RESULT fall $&charge_fall']
    else:
        control = ['op', 'let r = -vdd#branch', 'echo RESULT leak $&r',
                   f'ac dec 1 {AC_FREQUENCIES[0]:g} {AC_FREQUENCIES[-1]:g}',
                   'let c = -imag(va#branch)/(2*pi*frequency)',
                   f'let r = c[{AC_FREQUENCIES.index(REPORT_FREQUENCY)}]', 'echo RESULT cap $&r']
    return body, control


def simulate(ngspice, deck, retry=False):
    """Return (results, log); with retry, (None, log) where a later attempt may succeed."""
    log = deck[:-4] + '.log'
    stop = say if retry else fail
    timeout = RETRY_TIMEOUT if retry else TIMEOUT
    try:
        run = subprocess.run([ngspice, '-b', deck], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        with open(log, 'w') as out:
            out.write(f'ngspice ran past {timeout} s\n')
        stop(f'ngspice ran past {timeout} s on {deck}')
        return None, log
    with open(log, 'w') as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0:
        stop(f'ngspice exited with {run.returncode}, see {log}')
        return None, log
    for line in (run.stdout + run.stderr).splitlines():
        # Failed gmin or source stepping is only a warning when a later step converges
        if re.match(r'^\s*Error', line, re.I) or re.search(r'solution failed|could not be simulated|meas.* failed', line):
            stop(f'ngspice reported "{line.strip()}", see {log}')
            return None, log
        # The transient fallback ends short of the DC solution, with leakage off by orders of magnitude
        if re.search(r'Transient op started', line):
            stop(f'ngspice fell back to a transient operating point, see {log}')
            return None, log
    results = {}
    for line in run.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            try:
                results[match[1]] = float(match[2])
            except ValueError:
                fail(f'cannot parse {match[1]} = {match[2]!r}, see {log}')
    return results, log


def value(results, key, log):
    if key not in results:
        fail(f'no {key} in the ngspice output, see {log}')
    return results[key]


def liberty_inverter(path, cell, corner):
    """Return the Liberty's VDD leakage by state, and the pin A capacitance."""
    with gzip.open(need_file(path, 'Liberty'), 'rt') as liberty:
        text = liberty.read()
    voltage, temperature = CORNERS[corner]
    nominal = (re.search(r'nom_voltage\s*:\s*([\d.]+)', text), re.search(r'nom_temperature\s*:\s*(-?[\d.]+)', text))
    if not all(nominal) or abs(float(nominal[0][1]) - voltage) > 1e-6 or abs(float(nominal[1][1]) - temperature) > 1e-6:
        fail(f'{path} is not at {voltage} V and {temperature} C')
    start = text.find(f'cell ({cell})')
    if start < 0:
        fail(f'{cell} not in {path}')
    end = text.find('\n  cell (', start + 1)
    body = text[start:end if end > 0 else len(text)]
    leakage = {}
    for group in re.finditer(r'leakage_power \(\) \{(.*?)\}', body, re.S):
        if 'related_pg_pin : VDD' not in group[1]:
            continue
        power = float(re.search(r'value : ([\d.eE+-]+)', group[1])[1])
        when = re.search(r'when : "([^"]*)"', group[1])
        leakage[when[1] if when else 'default'] = power
    pin = re.search(r'pin \(A\) \{.*?\bcapacitance : ([\d.]+);', body, re.S)
    if not pin or not {'(!A * Y)', '(A * !Y)', 'default'} <= leakage.keys():
        fail(f'cannot read leakage and pin A capacitance of {cell} in {path}')
    return leakage, float(pin[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--kit', default=KIT)
    parser.add_argument('--work', default=WORK)
    parser.add_argument('--output', default=OUTPUT)
    parser.add_argument('--cells', nargs='+', default=DECAPS)
    parser.add_argument('--flavors', nargs='+', default=list(FLAVORS), choices=list(FLAVORS))
    parser.add_argument('--corners', nargs='+', default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()

    # Tools and model
    ngspice = need_tool('ngspice')
    version = subprocess.run([ngspice, '-v'], capture_output=True, text=True).stdout
    version = re.search(r'ngspice-(\S+)', version)
    if not version:
        fail('cannot read the ngspice version')
    os.makedirs(args.work, exist_ok=True)
    osdi = compile_model(args.kit, args.work)

    rows = []
    for flavor in args.flavors:
        threshold = FLAVORS[flavor]
        # Cells of this flavor
        netlist = need_file(os.path.join(args.kit, f'netlist/asap7sc7p5t_28_{flavor}.sp'), 'cell netlist')
        decaps = [f'{cell}_ASAP7_75t_{flavor}' for cell in args.cells]
        inverter = f'INVx1_ASAP7_75t_{flavor}'
        say(f'{threshold}: reading {", ".join(decaps)} and {inverter} from {netlist}')
        extracted = extract_cells(netlist, decaps + [inverter])
        cells_file = os.path.join(args.work, f'cells_{flavor}.sp')
        with open(cells_file, 'w') as out:
            for cell in decaps + [inverter]:
                out.write('\n'.join(extracted[cell][2]) + '\n\n')

        # Schematic netlists for leakage, since the extracted ones do not close KCL at picoamperes
        schematic = need_file(netlist[:-3] + '.cdl', 'cell netlist')
        say(f'{threshold}: reading {", ".join(decaps)} from {schematic}')
        schematic_cells = extract_cells(schematic, decaps)
        schematic_file = os.path.join(args.work, f'cells_{flavor}_schematic.sp')
        with open(schematic_file, 'w') as out:
            for cell in decaps:
                out.write('\n'.join(schematic_cells[cell][2]) + '\n\n')

        for corner in args.corners:
            voltage, temperature = CORNERS[corner]
            model = need_file(os.path.join(args.kit, f'models/ngspice/7nm_{corner}.pm'), 'model card')
            say(f'{threshold} {corner}: {voltage} V, {temperature:g} C, model {model}')

            # Decoupling capacitance and leakage
            for cell in decaps:
                stem = os.path.join(args.work, f'{cell}_{corner}')
                results, log, start = decap_simulate(ngspice, stem, cell, extracted, voltage, False,
                                                     (osdi, model, cells_file, corner))
                for step, frequency in enumerate(AC_FREQUENCIES):
                    if abs(value(results, f'freq.{step}', log) / frequency - 1) > 1e-6:
                        fail(f'unexpected AC frequency points, see {log}')

                # Check that the operating point is the latched state, with every gate at a rail
                state = latched_state(cell, extracted[cell][0], extracted[cell][2], voltage)
                on_fins = total_fins = 0
                for device, (kind, net, fins) in enumerate(extracted[cell][1]):
                    total_fins += fins
                    gate = results.get(f'gate.{device}.{kind}', voltage if kind == 'n' else 0.0)
                    if min(gate, voltage - gate) > 0.05 * voltage:
                        fail(f'{cell} device {device} gate at {gate:.3f} V, between the rails, see {log}')
                    if net.lower() in state and abs(gate - state[net.lower()]) > 0.05 * voltage:
                        fail(f'{cell} device {device} gate at {gate:.3f} V, left the latched state, see {log}')
                    if (gate > voltage / 2) == (kind == 'n'):
                        on_fins += fins
                if on_fins == 0:
                    fail(f'{cell} has no transistor on, see {log}')

                capacitances = [value(results, f'cap.{step}', log) * 1e15 for step in range(len(AC_FREQUENCIES))]
                capacitance = capacitances[AC_FREQUENCIES.index(REPORT_FREQUENCY)]
                extracted_current = value(results, 'leak', log)
                if capacitance <= 0:
                    fail(f'{cell}: capacitance {capacitance} fF, see {log}')

                stem = os.path.join(args.work, f'{cell}_{corner}_leakage')
                results, log, leakage_start = decap_simulate(ngspice, stem, cell, schematic_cells, voltage, True,
                                                             (osdi, model, schematic_file, corner))
                current = value(results, 'leak', log)
                returned = value(results, 'return', log)
                if current <= 0 or abs(returned / current - 1) > 0.1:
                    fail(f'{cell}: {current} A in VDD and {returned} A out of VSS, see {log}')
                state = latched_state(cell, schematic_cells[cell][0], schematic_cells[cell][2], voltage)
                for device, (kind, net, _fins) in enumerate(schematic_cells[cell][1]):
                    if net.upper() in ('VDD', 'VSS'):
                        continue
                    gate = value(results, f'gate.{device}.{kind}', log)
                    if abs(gate - state[net.lower()]) > 0.05 * voltage:
                        fail(f'{cell} schematic device {device} gate at {gate:.3f} V, not latched, see {log}')
                leakage = current * voltage * 1e9
                rows.append((cell, corner, capacitance, leakage))
                spread = ' '.join(f'{c:.4f}' for c in capacitances)
                say(f'  {cell:<22} C {capacitance:.4f} fF (1 MHz..1 GHz: {spread}),'
                    f' leakage {leakage * 1e3:.3f} pW (VSS {returned * voltage * 1e12:.3f};'
                    f' extracted {extracted_current * voltage * 1e12:.3f}),'
                    f' fins on {on_fins:g} of {total_fins:g}, start {start}/{leakage_start}')

            # Inverter against its Liberty
            library = os.path.join(PLATFORM, f'lib/NLDM/asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_220122.lib.gz')
            liberty_leakage, liberty_capacitance = liberty_inverter(library, inverter, corner)
            ramp = f'pwl(0 0 20p 0 30p {voltage} 100p {voltage} 110p 0)'
            inverter_results = {}
            for name, stimulus in (('low', '0 ac 1'), ('high', f'{voltage} ac 1'), ('ramp', ramp)):
                deck = os.path.join(args.work, f'{inverter}_{name}_{corner}.cir')
                write_deck(deck, osdi, model, cells_file, corner, *inverter_deck(inverter, extracted, voltage, stimulus))
                results, log = simulate(ngspice, deck)
                for key in (('rise', 'fall') if name == 'ramp' else ('leak', 'cap')):
                    inverter_results[f'{name}.{key}'] = value(results, key, log)
            low = inverter_results['low.leak'] * voltage * 1e12
            high = inverter_results['high.leak'] * voltage * 1e12
            rise = -inverter_results['ramp.rise'] / voltage * 1e15
            fall = inverter_results['ramp.fall'] / voltage * 1e15
            say(f'  {inverter} leakage pW: A=0 {low:.1f} (Liberty {liberty_leakage["(!A * Y)"]:.1f}),'
                f' A=1 {high:.1f} (Liberty {liberty_leakage["(A * !Y)"]:.1f}),'
                f' mean {(low + high) / 2:.1f} (Liberty {liberty_leakage["default"]:.1f})')
            say(f'  {inverter} pin A fF: ramp charge rise {rise:.4f} fall {fall:.4f},'
                f' small signal at A=0 {inverter_results["low.cap"] * 1e15:.4f}'
                f' A=1 {inverter_results["high.cap"] * 1e15:.4f} (Liberty {liberty_capacitance:.4f})')

    # Table
    output = os.path.abspath(args.output)
    with open(output, 'w') as table:
        table.write(f'# scripts/decap_values.py: ngspice-{version[1]} with BSIM-CMG from the kit\'s bsimcmg.va'
                    f' (openvaf); capacitance -Im(I_VDD)/(2 pi f) at {REPORT_FREQUENCY / 1e6:g} MHz on the extracted'
                    f' netlist (.sp), leakage VDD*I_VDD at the DC operating point of the schematic netlist (.cdl),'
                    f' each solved from a .nodeset at the latched state derived from the netlist'
                    f' (ngspice\'s own start where that stalls) and checked to end there;'
                    f' corners {", ".join(f"{c} {CORNERS[c][0]} V {CORNERS[c][1]:g} C" for c in args.corners)}\n')
        table.write('cell\tcorner\tcapacitance_fF\tleakage_nW\tmethod\n')
        for cell, corner, capacitance, leakage in rows:
            table.write(f'{cell}\t{corner}\t{capacitance:.4f}\t{leakage:.4g}\t{METHOD}\n')
    say(f'wrote {len(rows)} rows to {output}')


if __name__ == '__main__':
    main()
