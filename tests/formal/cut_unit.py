#!/usr/bin/env python3
"""Cuts one unit and the logic cones of its registers out of the flat routed netlist."""

import argparse
import re
import sys
from collections import defaultdict

CONSTANTS = ("1'b0", "1'b1", "1'h0", "1'h1")


def read_liberty(paths):
    """Output pins of every cell, and the value to which each flop's own reset or set takes it."""
    outputs = defaultdict(set)
    reset_value = {}
    token = re.compile(r'\b(cell|pin)\s*\(\s*"?([^")]*)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
                       r'|\b(ff|latch|statetable)\s*\([^)]*\)\s*\{([^}]*)\}|\b(clock_gating_integrated_cell)\b')
    # An integrated clock gate holds a latch but belongs in the cut with the registers that it clocks:
    # its enable cone is the unit's logic, which the checker reads as the registers' enable.
    gates = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for match in token.finditer(handle.read()):
                kind, name, direction, state, body, gate = match.groups()
                if gate and cell:
                    gates.add(cell)
                elif kind == 'cell':
                    cell, pin = name.strip(), None
                elif kind == 'pin':
                    pin = name.strip()
                elif direction == 'output' and cell and pin:
                    outputs[cell].add(pin)
                elif state and cell not in reset_value:
                    clear = re.search(r'\bclear\s*:', body) is not None
                    preset = re.search(r'\bpreset\s*:', body) is not None
                    reset_value[cell] = 0 if clear and not preset else 1 if preset and not clear else None
    for cell in gates:
        reset_value.pop(cell, None)
    return outputs, reset_value


def read_netlist(path):
    """Instances of the top module as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');') + 2:]
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    connection = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
    instances = []
    for match in instance.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('wire', 'input', 'output', 'inout', 'assign', 'module', 'endmodule'):
            continue
        connections = {pin: net.strip() for pin, net in connection.findall(pins)}
        instances.append((cell, name.rstrip(), connections))
    return instances


def unescaped(name):
    return name[1:] if name.startswith('\\') else name


def plain(name):
    """Instance name without the escape and without the register suffix of synthesis."""
    return unescaped(name).split('$')[0]


def named_reset(name):
    """Reset value in a register name of synthesis such as x$_DFFE_PN1P_, or None."""
    match = re.search(r'\$_(?:S?DFFE?|ALDFFE?)_[PN][PN]([01])', unescaped(name))
    return int(match.group(1)) if match else None


def spaced(net):
    """An escaped name ends at a space."""
    return net + ' ' if net.startswith('\\') else net


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\' + name


def rule_port(base, rules):
    """The port that a boundary instance gives, by the rules; bits of a bus by their index."""
    for port, pattern in rules:
        if base == pattern:
            return port
        match = re.fullmatch(re.escape(pattern) + r'\[(\d+)\]', base)
        if match:
            return f'{port}[{match.group(1)}]'
    return None


def declare(ports):
    """(name, range) of each port, buses from their indexed bits."""
    indices = {}
    for port in ports:
        match = re.fullmatch(r'(\w+)\[(\d+)\]', port)
        name = match.group(1) if match else port
        indices.setdefault(name, set())
        if match:
            indices[name].add(int(match.group(2)))
    declared = []
    for name, bits in indices.items():
        if bits and sorted(bits) != list(range(max(bits) + 1)):
            sys.exit(f'cut_unit: bus {name} has gaps: {sorted(bits)}')
        declared.append((name, f'[{max(bits)}:0] ' if bits else ''))
    return declared


def plant_fault(register, unit, kept, instances, outputs, driver):
    """The first XNOR2 in the cone of the register's D pin that no other register of the cut reads."""
    def cone(index):
        cell, _, connections = instances[index]
        found, pending = set(), [net for pin, net in connections.items() if pin not in outputs[cell]]
        while pending:
            source = driver.get(pending.pop())
            if source is None or source in found or source not in kept or source in unit:
                continue
            found.add(source)
            cell, _, connections = instances[source]
            pending.extend(net for pin, net in connections.items() if pin not in outputs[cell])
        return found

    targets = [index for index in unit if plain(instances[index][1]) == register]
    if len(targets) != 1:
        sys.exit(f'cut_unit: register {register} is not one register of the cut')
    others = set().union(*(cone(index) for index in unit if index != targets[0]))
    for index in sorted(cone(targets[0]) - others):
        if instances[index][0] == 'sg13g2_xnor2_1':
            return index
    sys.exit(f'cut_unit: no XNOR2 of its own in the cone of {register}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True, help='cells that the cut may hold')
    parser.add_argument('--boundary-lib', action='append', default=[], help='pads and macros, which bound it')
    parser.add_argument('--prefix', required=True, help='name prefix of the unit registers')
    parser.add_argument('--strip', default='', help='prefix taken off the unit register names')
    parser.add_argument('--top', required=True, help='module name of the cut and of the wrapper')
    parser.add_argument('--input', action='append', default=[], help='PORT=INSTANCE, bits by index')
    parser.add_argument('--output', action='append', default=[], help='PORT=REGISTER, bits by index')
    parser.add_argument('--inverter', default='sg13g2_inv_1 A Y')
    parser.add_argument('--reference-unit', required=True, help='RTL module that the wrapper holds')
    parser.add_argument('--reference-instance', required=True)
    parser.add_argument('--unused', action='append', default=[], help='ports of the cut that the RTL unit lacks')
    parser.add_argument('--fault', help='register whose cone gets one XNOR turned into an XOR')
    parser.add_argument('--report', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--wrapper', required=True)
    args = parser.parse_args()

    outputs, reset_value = read_liberty(args.lib)
    boundary_outputs, _ = read_liberty(args.boundary_lib)
    for cell, pins in boundary_outputs.items():
        outputs[cell] |= pins
    instances = read_netlist(args.netlist)
    input_rules = [rule.split('=', 1) for rule in args.input]
    output_rules = [rule.split('=', 1) for rule in args.output]

    driver = {}
    for index, (cell, name, connections) in enumerate(instances):
        # A cell that no library lists drives nothing here, so a cone through it ends in a net
        # with no driver, which stops the cut.
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                driver[net] = index

    def boundary(index):
        cell, name, _ = instances[index]
        return cell in reset_value or cell in boundary_outputs or rule_port(plain(name), input_rules) is not None

    unit = {index for index, (cell, name, _) in enumerate(instances)
            if plain(name).startswith(args.prefix) and cell in reset_value}
    if not unit:
        sys.exit(f'cut_unit: no register starts with {args.prefix}')

    # Scan data pins are cut at the pin and become inputs of their own, because the check holds scan
    # enable low and the chains run through registers of every unit.
    kept = set(unit)
    entering = set()
    scan_pins = []
    pending = []
    for index in sorted(unit):
        cell, _, connections = instances[index]
        for pin, net in connections.items():
            if pin in outputs[cell]:
                continue
            if pin == 'SCD':
                scan_pins.append(net)
            else:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        if net not in driver:
            sys.exit(f'cut_unit: net {net} has no driver')
        source = driver[net]
        if source in unit:
            continue
        if boundary(source):
            entering.add(net)
            continue
        kept.add(source)
        cell, _, connections = instances[source]
        pending.extend(net for pin, net in connections.items() if pin not in outputs[cell])

    # ports of the nets that enter
    # A register that synthesis named for a set to 1 but built from a flop with a clear holds the
    # complement of its RTL value, so its port goes in through an inverter.
    renamed = {}
    inverted = []
    unnamed = []
    for net in sorted(entering):
        _, name, _ = instances[driver[net]]
        port = rule_port(plain(name), input_rules)
        if port is None:
            unnamed.append(f'{net} from {plain(name)}')
            continue
        cell = instances[driver[net]][0]
        held = named_reset(name)
        if held is not None and reset_value.get(cell) is not None and held != reset_value[cell]:
            inverted.append((net, port))
        else:
            renamed[net] = port
    if unnamed:
        sys.exit('cut_unit: nets enter the cut without an --input rule:\n  ' + '\n  '.join(unnamed))
    taken = list(renamed.values()) + [port for _, port in inverted]
    if len(taken) != len(set(taken)):
        sys.exit(f'cut_unit: several nets would enter on one port: {sorted(p for p in taken if taken.count(p) > 1)}')
    scan_data = {}
    internal = {net for net in driver if driver[net] in kept}
    for net in scan_pins:
        if net not in internal and net not in renamed and net not in CONSTANTS and net not in scan_data:
            scan_data[net] = f'scan_data[{len(scan_data)}]'
    ports_in = sorted(set(renamed.values()) | {port for _, port in inverted} | set(scan_data.values()))
    missing = {port for port, _ in input_rules} - {re.sub(r'\[\d+\]$', '', p) for p in ports_in}
    if missing:
        sys.exit(f'cut_unit: no net of the cut comes from the inputs {sorted(missing)}')

    # outputs
    results = {}
    for index in unit:
        cell, name, connections = instances[index]
        port = rule_port(plain(name), output_rules)
        if port:
            results[port] = connections['Q']
    missing = {port for port, _ in output_rules} - {re.sub(r'\[\d+\]$', '', p) for p in results}
    if missing:
        sys.exit(f'cut_unit: no unit register gives the outputs {sorted(missing)}')

    changed = None
    if args.fault:
        changed = plant_fault(args.fault, unit, kept, instances, outputs, driver)

    # the cut, whose register names pair with the reference's once --strip is gone
    def connect(net, pin):
        if pin == 'SCD' and net in scan_data:
            return scan_data[net]
        return renamed.get(net, net)

    inverter, inverter_in, inverter_out = args.inverter.split()
    wires = set()
    cells = []
    for net, port in inverted:
        cells.append(f'  {inverter} {escape("cut_" + port)} (.{inverter_in}({port}), .{inverter_out}({spaced(net)}));')
        wires.add(net)
    for index in sorted(kept):
        cell, name, connections = instances[index]
        if index == changed:
            cell = 'sg13g2_xor2_1'
            connections = {('X' if pin == 'Y' else pin): net for pin, net in connections.items()}
        raw = unescaped(name)
        if index in unit and raw.startswith(args.strip):
            raw = raw[len(args.strip):]
        pins = []
        for pin, net in connections.items():
            target = connect(net, pin)
            if target == net and net not in CONSTANTS and net:
                wires.add(net)
            pins.append(f'.{pin}({spaced(target)})')
        cells.append(f'  {cell} {spaced(escape(raw))}({", ".join(pins)});')

    inputs = declare(ports_in)
    output_ports = declare(results)
    with open(args.out, 'w') as handle:
        handle.write(f'// cut from {args.netlist} by tests/formal/cut_unit.py\n')
        handle.write(f'module {args.top} ({", ".join(name for name, _ in inputs + output_ports)});\n')
        handle.writelines(f'  input {width}{name};\n' for name, width in inputs)
        handle.writelines(f'  output {width}{name};\n' for name, width in output_ports)
        handle.writelines(f'  wire {spaced(net)};\n' for net in sorted(wires))
        handle.writelines(f'  assign {port} = {spaced(net)};\n' for port, net in sorted(results.items()))
        handle.write('\n'.join(cells) + '\nendmodule\n')

    # reference wrapper
    unused = set(args.unused) | {'scan_data'}
    with open(args.wrapper, 'w') as handle:
        handle.write('// RTL reference with the ports of the cut, written by tests/formal/cut_unit.py\n')
        handle.write(f'module {args.top} ({", ".join(name for name, _ in inputs + output_ports)});\n')
        handle.writelines(f'  input logic {width}{name};\n' for name, width in inputs)
        handle.writelines(f'  output logic {width}{name};\n' for name, width in output_ports)
        connections = [f'.{name}({name})' for name, _ in inputs + output_ports if name not in unused]
        handle.write(f'  {args.reference_unit} {args.reference_instance} ({", ".join(connections)});\n')
        handle.write('endmodule\n')

    # report
    summary = (f'cut: {len(unit)} registers, {len(kept) - len(unit)} other cells, {len(entering)} input nets '
               f'({len(inverted)} from registers that hold the complement), {len(scan_data)} scan data nets, '
               f'{len(results)} outputs')
    if changed is not None:
        summary += f'\nfault: {unescaped(instances[changed][1])} is an XOR2 in place of an XNOR2'
    print(summary)
    with open(args.report, 'w') as handle:
        handle.write(summary + '\n')
        for net, port in sorted(list(renamed.items()) + inverted, key=lambda item: item[1]):
            polarity = ' (complement)' if (net, port) in inverted else ''
            handle.write(f'{port} <- {plain(instances[driver[net]][1])}{polarity}\n')


if __name__ == '__main__':
    main()
