#!/usr/bin/env python3
"""Core power of the gated layout predicted from release 1.3's power report and the gates' measured idle fractions."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

import gate_activity
import signoff_simulation as simulation

CLOCK_NS = 10.0
FREQUENCY = 1e9 / CLOCK_NS
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
LEAF_BUFFER = "sg13g2_buf_4"
# an enable's slew, for the energy of the gate's GATE pin
DATA_SLEW_NS = 0.1
# a clocked flop that never changes, as the tenth percentile of release 1.3's enable flops gives it
FLOOR_W = 3.25e-6
CATEGORIES = ("registers", "clock tree", "gates", "logic", "SRAMs")
OUTPUTS = {"X", "Y", "Q", "GCLK"}


def parse_liberty(path, wanted):
    """Groups of the named cells as nested dicts: {'attributes': {}, 'groups': [(kind, name, group)]}."""
    text = simulation.need(path, "Liberty").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(value)
                continue
            if tokens[position] != "(":
                raise simulation.CheckError(f"{path}: unreadable Liberty near '{name} {tokens[position]}'")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                node["groups"].append((name, arguments[0] if arguments else "", child))
            else:
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = arguments
        return node

    library = group()["groups"][0][2]
    cells = {name: body for kind, name, body in library["groups"] if kind == "cell" and name in wanted}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise simulation.CheckError(f"{path} has no cell {', '.join(missing)}")
    return library, cells


def numbers(values):
    text = " ".join(values) if isinstance(values, list) else values
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table_value(table, first, second=None):
    """Linear interpolation, clamped at the table's edges."""
    index_1 = numbers(table["attributes"]["index_1"])
    values = numbers(table["attributes"]["values"])

    def weights(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for low in range(len(axis) - 1):
            if value <= axis[low + 1]:
                share = (value - axis[low]) / (axis[low + 1] - axis[low])
                return low, share
        return len(axis) - 2, 1.0

    row, row_share = weights(index_1, first)
    if "index_2" not in table["attributes"]:
        return values[row] * (1 - row_share) + values[row + 1] * row_share
    index_2 = numbers(table["attributes"]["index_2"])
    column, column_share = weights(index_2, second)
    width = len(index_2)

    def at(i, j):
        return values[i * width + j]

    top = at(row, column) * (1 - column_share) + at(row, column + 1) * column_share
    bottom = at(row + 1, column) * (1 - column_share) + at(row + 1, column + 1) * column_share
    return top * (1 - row_share) + bottom * row_share


def pin(cell, name):
    for kind, pin_name, body in cell["groups"]:
        if kind == "pin" and pin_name == name:
            return body
    raise simulation.CheckError(f"no pin {name} in a Liberty cell")


def capacitance(cell, name):
    return float(pin(cell, name)["attributes"]["capacitance"]) * 1e-12


def subgroups(node, kind):
    return [body for group_kind, _, body in node["groups"] if group_kind == kind]


def passive_energy(cell, name, slew):
    """Mean energy in joules of one rise and one fall of an input pin, over its power groups' conditions."""
    energies = []
    for power in subgroups(pin(cell, name), "internal_power"):
        rise, fall = subgroups(power, "rise_power"), subgroups(power, "fall_power")
        if rise and fall:
            energies.append(sum(table_value(table, slew) if "index_1" in table["attributes"]
                                else numbers(table["attributes"]["values"])[0] for table in (rise[0], fall[0])))
    if not energies:
        raise simulation.CheckError(f"no internal power of pin {name}")
    return statistics.mean(energies) * 1e-12


def output_energy(cell, name, slew, load):
    """Energy in joules of one rise and one fall of an output, from its internal power tables."""
    power = subgroups(pin(cell, name), "internal_power")[0]
    return sum(table_value(subgroups(power, kind)[0], slew, load * 1e12) * 1e-12 for kind in ("rise_power", "fall_power"))


def transition(cell, name, slew, load):
    timing = subgroups(pin(cell, name), "timing")[0]
    return statistics.mean(table_value(subgroups(timing, kind)[0], slew, load * 1e12)
                           for kind in ("rise_transition", "fall_transition"))


def read_instances(path):
    rows = {}
    with open(simulation.need(path, "power report")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = {"cell": row["cell"], "internal": float(row["internal_w"]),
                                     "switching": float(row["switching_w"]), "leakage": float(row["leakage_w"]),
                                     "total": float(row["total_w"])}
    if not rows:
        raise simulation.CheckError(f"{path} lists no instance")
    return rows


def read_pin_activity(path):
    """Toggles per second and share of time high of every pin, as sign-off's activity file sets them."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in simulation.need(path, "activity file").read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise simulation.CheckError(f"{path} sets no pin activity")
    return activity


def category(name, cell):
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith("RM_"):
        return "SRAMs"
    if "dfrbpq" in cell:
        return "registers"
    if name.startswith("clkbuf_"):
        return "clock tree"
    if cell == GATE:
        return "gates"
    return "logic"


def split(instances):
    totals = dict.fromkeys(CATEGORIES + ("pads",), 0.0)
    for name, row in instances.items():
        totals[category(name, row["cell"])] += row["total"]
    return totals


def read_gates(counts_path, registers_path, window):
    """Per gate: idle fraction, enable changes and register data changes a second, and its registers."""
    gates = {}
    with open(simulation.need(counts_path, "gate counts")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("window") != window:
                continue
            edges = int(row["edges"])
            gates[row["gate"]] = {"idle": int(row["closed"]) / edges, "registers": [],
                                  "enable_rate": int(row["enable_changes"]) / edges * FREQUENCY,
                                  "data_rate": int(row["data_changes"]) / edges * FREQUENCY}
    if not gates:
        raise simulation.CheckError(f"{counts_path} has no counts for the {window} window")
    with open(simulation.need(registers_path, "register list")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["gate"] not in gates:
                raise simulation.CheckError(f"{registers_path} names gate {row['gate']}, which has no counts")
            gates[row["gate"]]["registers"].append(row["register"])
    empty = [gate for gate, entry in gates.items() if not entry["registers"]]
    if empty:
        raise simulation.CheckError(f"no registers listed for {len(empty)} gates, such as {empty[0]}")
    return gates


def base_name(register):
    return register.split("$")[0]


def flop_clock_model(instances, activity):
    """Least-squares fit of a flop's internal power to its Q level, Q toggles and scan-data toggles."""
    rows, values = [], []
    for name, row in instances.items():
        if row["cell"] != FLOP or activity.get(f"{name}.CLK", (0, 0))[0] != 2 * FREQUENCY:
            continue
        q_rate, q_high = activity[f"{name}.Q"]
        scan_rate = activity.get(f"{name}.SCD", (0.0, 0.0))[0]
        rows.append((1.0, q_high, q_rate / FREQUENCY, scan_rate / FREQUENCY))
        values.append(row["internal"])
    if len(rows) < 100:
        raise simulation.CheckError(f"only {len(rows)} flops on a running clk in the power report")
    try:
        import numpy
    except ImportError:
        raise simulation.CheckError("numpy is needed for the flop power fit")
    matrix, target = numpy.array(rows), numpy.array(values)
    coefficients = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    residual = float(numpy.sqrt(numpy.mean((matrix @ coefficients - target) ** 2)))
    return [float(value) for value in coefficients], residual, len(rows)


def clock_leaves(layout, instances, activity, voltage, flop_clock_pin):
    """Leaf nets of release 1.3's tree: load from the buffer's switching power, wire a sink, sinks."""
    sinks = {}
    for cell, name, pins in layout:
        for pin_name, net in pins.items():
            if pin_name not in OUTPUTS:
                sinks.setdefault(net, []).append((cell, name, pin_name))
    buffers = {name: pins for cell, name, pins in layout if name.startswith("clkbuf_")}
    if not buffers:
        raise simulation.CheckError("no clock-tree buffer (clkbuf_*) in the layout netlist")
    leaves = {}
    for name, pins in buffers.items():
        loads = sinks.get(pins.get("X"), [])
        rate = activity.get(f"{name}.X", (0.0, 0.0))[0]
        if rate <= 0 or all(load[1].startswith("clkbuf_") for load in loads):
            continue
        load = 2 * instances[name]["switching"] / (voltage ** 2 * rate)
        pins_known = sum(flop_clock_pin for cell, _, pin_name in loads if "dfrbpq" in cell and pin_name == "CLK")
        leaves[name] = {"load": load, "wire": max(0.0, load - pins_known) / len(loads), "loads": loads,
                        "power": instances[name]["total"], "switching": instances[name]["switching"]}
    return buffers, leaves, sinks


def data_net_load(layout, sinks, instances, activity, voltage):
    """Median load of a flop's D net that has no other load, from its driver's switching power."""
    drivers = {}
    for cell, name, pins in layout:
        for pin_name in ("X", "Y"):
            if pin_name in pins:
                drivers[pins[pin_name]] = (name, pin_name)
    loads = []
    for cell, name, pins in layout:
        net = pins.get("D")
        if "dfrbpq" not in cell or net not in drivers or len(sinks.get(net, [])) != 1:
            continue
        driver, pin_name = drivers[net]
        rate = activity.get(f"{driver}.{pin_name}", (0.0, 0.0))[0]
        if driver in instances and rate > 0:
            loads.append(2 * instances[driver]["switching"] / (voltage ** 2 * rate))
    if len(loads) < 20:
        raise simulation.CheckError(f"only {len(loads)} flop D nets with one load and a known driver")
    return statistics.median(loads), len(loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="raw counts of gate_activity.py")
    parser.add_argument("--registers", required=True, help="register list of gate_activity.py")
    parser.add_argument("--window", default="run", choices=gate_activity.WINDOWS)
    parser.add_argument("--instances", required=True, help="release 1.3's per-instance power report")
    parser.add_argument("--report", required=True, help="release 1.3's sign-off report (JSON)")
    parser.add_argument("--activity", required=True, help="release 1.3's pin activity file")
    parser.add_argument("--layout-netlist", required=True, help="release 1.3's routed netlist")
    parser.add_argument("--reference-netlist", required=True, help="ungated synthesized netlist")
    parser.add_argument("--netlist", required=True, help="gated synthesized netlist")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--goal-mw", type=float, default=26.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    gates = read_gates(args.counts, args.registers, args.window)
    registers = {register: gate for gate, entry in gates.items() for register in entry["registers"]}
    instances = read_instances(args.instances)
    activity = read_pin_activity(args.activity)
    report = json.loads(simulation.need(args.report, "sign-off report").read_text())["figures"]
    library, cells = parse_liberty(args.liberty, {FLOP, GATE, LEAF_BUFFER})
    voltage = float(library["attributes"]["nom_voltage"])
    notes = []

    # release 1.3's split, which must add up to its figures
    before = split(instances)
    core_before = sum(before[name] for name in CATEGORIES)
    reported_core = (report["power_mw"] - report["pad_power_mw"]) * 1e-3
    if abs(core_before - reported_core) > 1e-3 * reported_core or abs(before["pads"] * 1e3 - report["pad_power_mw"]) > 0.01:
        raise simulation.CheckError(f"the power report adds up to {core_before * 1e3:.3f} mW core and {before['pads'] * 1e3:.3f} mW "
                                    f"pads, the sign-off report says {reported_core * 1e3:.3f} and {report['pad_power_mw']:.3f}")

    # release 1.3's clock tree and data nets
    layout = gate_activity.read_cells(args.layout_netlist)
    flop_clock_pin = capacitance(cells[FLOP], "CLK")
    gate_clock_pin = capacitance(cells[GATE], "CLK")
    buffers, leaves, sinks = clock_leaves(layout, instances, activity, voltage, flop_clock_pin)
    wire_per_sink = statistics.median(entry["wire"] for entry in leaves.values())
    leaf_load = statistics.median(entry["load"] for entry in leaves.values())
    leaf_slew = transition(cells[LEAF_BUFFER], "X", 0.1, leaf_load)
    data_load, data_nets = data_net_load(layout, sinks, instances, activity, voltage)
    leaf_of = {}
    for name, entry in leaves.items():
        for cell, load_name, pin_name in entry["loads"]:
            if pin_name == "CLK":
                leaf_of[load_name] = name

    # release 1.3's flop of each gated register, by name or, where synthesis named its type differently, by signal
    by_base = {base_name(name): name for name, row in instances.items() if "dfrbpq" in row["cell"]}
    flop_of = {register: register if register in instances else by_base.get(base_name(register)) for register in registers}
    missing = [register for register, flop in flop_of.items() if flop is None]
    if missing:
        notes.append(f"{len(missing)} gated registers have no flop of release 1.3; they take the median clock power and no leaf")

    # per-flop clock power: its internal power less the fitted cost of its Q and scan-data toggles
    (fit_constant, fit_level, fit_toggle, fit_scan), fit_residual, fit_count = flop_clock_model(instances, activity)
    clock_power = {}
    for register, flop in flop_of.items():
        if flop is not None:
            q_rate = activity.get(f"{flop}.Q", (0.0, 0.0))[0] / FREQUENCY
            scan_rate = activity.get(f"{flop}.SCD", (0.0, 0.0))[0] / FREQUENCY
            clock_power[register] = instances[flop]["internal"] - fit_toggle * q_rate - fit_scan * scan_rate
    typical_clock = statistics.median(clock_power.values())
    for register in missing:
        clock_power[register] = typical_clock

    # gated clock nets and the flops' clock energy at the gate's slew
    gate_load = {gate: len(entry["registers"]) * (flop_clock_pin + wire_per_sink) for gate, entry in gates.items()}
    gclk_slew = statistics.mean(transition(cells[GATE], "GCLK", leaf_slew, load) for load in gate_load.values())
    slew_ratio = passive_energy(cells[FLOP], "CLK", gclk_slew) / passive_energy(cells[FLOP], "CLK", leaf_slew)

    # registers: clock saved while closed; D pins that now follow their data while the clock is held
    # slope and open_terms: the power that follows the gates' open share, for the idle fraction the goal needs
    saving_fit = saving_floor = slope = open_terms = 0.0
    for register, gate in registers.items():
        kept = (1 - gates[gate]["idle"]) * slew_ratio
        saving_fit += clock_power[register] * (1 - kept)
        saving_floor += FLOOR_W * (1 - kept)
        slope += clock_power[register] * slew_ratio
        open_terms += clock_power[register] * kept
    data_energy = passive_energy(cells[FLOP], "D", DATA_SLEW_NS) / 2
    data_rate_before = sum(activity.get(f"{flop}.D", (0.0, 0.0))[0] for flop in flop_of.values() if flop)
    data_rate_after = sum(entry["data_rate"] for entry in gates.values())
    data_change = data_rate_after - data_rate_before
    registers_after = before["registers"] - saving_fit + data_change * data_energy
    registers_floor = before["registers"] - saving_floor + data_change * data_energy

    # gates
    gate_clock_energy = passive_energy(cells[GATE], "CLK", leaf_slew)
    gate_enable_energy = passive_energy(cells[GATE], "GATE", DATA_SLEW_NS) / 2
    enable_pin = capacitance(cells[GATE], "GATE")
    leakage = float(cells[GATE]["attributes"]["cell_leakage_power"]) * 1e-12
    parts = dict.fromkeys(("clock pin", "gated clock, internal", "gated clock net", "enable", "leakage"), 0.0)
    gated_wire = 0.0
    for gate, entry in gates.items():
        open_share = 1 - entry["idle"]
        load = gate_load[gate]
        gated_clock = output_energy(cells[GATE], "GCLK", leaf_slew, load) * FREQUENCY
        parts["clock pin"] += gate_clock_energy * FREQUENCY
        parts["gated clock, internal"] += gated_clock * open_share
        parts["gated clock net"] += load * voltage ** 2 * FREQUENCY * open_share
        slope += gated_clock + load * voltage ** 2 * FREQUENCY
        open_terms += (gated_clock + load * voltage ** 2 * FREQUENCY) * open_share
        parts["enable"] += (gate_enable_energy + 0.5 * enable_pin * voltage ** 2) * entry["enable_rate"]
        parts["leakage"] += leakage
        gated_wire += len(entry["registers"]) * wire_per_sink * voltage ** 2 * FREQUENCY * open_share
    gates_after = before["gates"] + sum(parts.values())

    # leaf level: each leaf loses its gated flops' pins and wire, and gains the gates that serve them
    leaf_change = dict.fromkeys(leaves, 0.0)
    gate_leaves = {}
    for register, gate in registers.items():
        leaf = leaf_of.get(flop_of[register])
        if leaf is not None:
            leaf_change[leaf] -= flop_clock_pin + leaves[leaf]["wire"]
            gate_leaves.setdefault(gate, []).append(leaf)
    for gate, names in gate_leaves.items():
        leaf = max(sorted(set(names)), key=names.count)
        leaf_change[leaf] += gate_clock_pin + leaves[leaf]["wire"]
    off_tree = sum(1 for register in registers if leaf_of.get(flop_of[register]) is None)
    if off_tree:
        notes.append(f"{off_tree} gated registers hang on no leaf of release 1.3's tree and change no leaf load")
    leaf_power = sum(entry["power"] for entry in leaves.values())
    share = {name: max(0.0, entry["load"] + leaf_change[name]) / entry["load"] for name, entry in leaves.items()}
    leaf_scaled = sum(entry["power"] * share[name] for name, entry in leaves.items())
    leaf_switching_only = sum(entry["power"] - entry["switching"] * (1 - share[name]) for name, entry in leaves.items())
    load_before = sum(entry["load"] for entry in leaves.values())
    load_after = load_before + sum(leaf_change.values())
    tree_after = before["clock tree"] - leaf_power + leaf_scaled
    tree_low = before["clock tree"] * load_after / load_before
    tree_high = before["clock tree"] - leaf_power + leaf_switching_only

    # logic: cells that the gated synthesis no longer has, at release 1.3's mean power per cell, and the
    # D nets' extra toggles. Buffers are left out, because layout replaces synthesis's buffers with its own.
    counts = {}
    for column, path in ((0, args.reference_netlist), (1, args.netlist)):
        for cell, _, _ in gate_activity.read_cells(path):
            counts.setdefault(cell, [0, 0])[column] += 1
    mean_power = {}
    for name, row in instances.items():
        if re.fullmatch(r"_\d+_", name) and category(name, row["cell"]) == "logic":
            mean_power.setdefault(row["cell"], []).append(row["total"])
    cell_rows = []
    removed_logic = 0.0
    for cell, (old, new) in sorted(counts.items()):
        if old == new or category("", cell) != "logic" or cell == GATE or cell.startswith("sg13g2_buf"):
            continue
        mean = statistics.mean(mean_power[cell]) if cell in mean_power else 0.0
        removed_logic += (new - old) * mean
        cell_rows.append((cell, old, new, mean))
    data_nets_change = data_change * 0.5 * data_load * voltage ** 2
    logic_after = before["logic"] + removed_logic + data_nets_change

    after = {"registers": registers_after, "clock tree": tree_after, "gates": gates_after, "logic": logic_after,
             "SRAMs": before["SRAMs"]}
    low = {"registers": min(registers_after, registers_floor), "clock tree": tree_low,
           "gates": gates_after - 0.5 * gated_wire, "logic": logic_after + 0.5 * removed_logic, "SRAMs": before["SRAMs"]}
    high = {"registers": max(registers_after, registers_floor), "clock tree": tree_high,
            "gates": gates_after + 0.5 * gated_wire, "logic": logic_after - 0.5 * removed_logic, "SRAMs": before["SRAMs"]}
    core_after, core_low, core_high = (sum(table.values()) for table in (after, low, high))
    idle_needed = 1 - (args.goal_mw * 1e-3 - (core_after - open_terms)) / slope

    # report
    bits = len(registers)
    idle_weighted = sum(gates[gate]["idle"] for gate in registers.values()) / bits
    mw = 1e3
    lines = [
        f"window {args.window}: {len(gates)} gates, {bits} gated register bits, idle fraction {idle_weighted:.4f} weighted by bits",
        f"release 1.3: {report['power_mw']:.2f} mW, of which pads {report['pad_power_mw']:.2f} mW and core {core_before * mw:.2f} mW",
        "",
        f"flop power fit over release 1.3's {fit_count} flops on a running clk (rms residual {fit_residual * 1e6:.2f} uW): "
        f"internal = {fit_constant * 1e6:.3f} uW {fit_level * 1e6:+.3f} uW x (share of time Q high) "
        f"+ {fit_toggle * 1e6:.3f} uW x (Q toggles a cycle) + {fit_scan * 1e6:.3f} uW x (scan-data toggles a cycle)",
        f"gated registers' clock power in release 1.3: {sum(clock_power.values()) * mw:.3f} mW, "
        f"median {typical_clock * 1e6:.3f} uW a flop ({bits - len(missing)} matched)",
        f"flop clock energy behind a gate against a leaf buffer: x{slew_ratio:.3f} (slew {gclk_slew:.3f} ns against {leaf_slew:.3f} ns)",
        f"register clock saving: {saving_fit * mw:.3f} mW by the fit, {saving_floor * mw:.3f} mW at the {FLOOR_W * 1e6:.2f} uW floor",
        f"gated registers' D toggles: {data_rate_before / FREQUENCY:.1f} a cycle in release 1.3, {data_rate_after / FREQUENCY:.1f} "
        f"gated; {data_energy * 1e15:.1f} fJ a toggle in the flop, D net {data_load * 1e15:.2f} fF (median of {data_nets} nets)",
        "",
        f"clock tree: {len(buffers)} buffers, {len(leaves)} leaves with {leaf_power * mw:.3f} mW, median leaf load "
        f"{leaf_load * 1e15:.1f} fF with {wire_per_sink * 1e15:.2f} fF of wire a sink; leaf loads {load_before * 1e12:.2f} pF "
        f"before, {load_after * 1e12:.2f} pF after",
        f"tree: {tree_after * mw:.3f} mW with each leaf scaled by its load, {tree_high * mw:.3f} mW with only the leaves' "
        f"switching scaled, {tree_low * mw:.3f} mW with the whole tree scaled",
        "",
        "gates: " + ", ".join(f"{name} {value * mw:.3f} mW" for name, value in parts.items())
        + f"; gated clock load {statistics.mean(gate_load.values()) * 1e15:.1f} fF on average",
        "",
        f"logic: {removed_logic * mw:+.3f} mW from the cells below, {data_nets_change * mw:+.3f} mW from the D nets",
    ]
    lines += [f"  {cell:22s} {old:6d} {new:6d} {new - old:+6d}  {mean * 1e9:8.2f} nW a cell" for cell, old, new, mean in cell_rows]
    lines += ["", f"{'':12s} {'release 1.3':>12s} {'predicted':>10s} {'low':>8s} {'high':>8s}   (mW)"]
    for name in CATEGORIES:
        lines.append(f"{name:12s} {before[name] * mw:12.2f} {after[name] * mw:10.2f} {low[name] * mw:8.2f} {high[name] * mw:8.2f}")
    lines.append(f"{'core':12s} {core_before * mw:12.2f} {core_after * mw:10.2f} {core_low * mw:8.2f} {core_high * mw:8.2f}")
    lines.append(f"{'pads':12s} {before['pads'] * mw:12.2f} {before['pads'] * mw:10.2f}")
    lines += [""] + [f"note: {note}" for note in notes]
    if core_high * mw <= args.goal_mw:
        verdict = "met over the whole range"
    elif core_after * mw <= args.goal_mw:
        verdict = "met at the central figure, not over the whole range"
    else:
        verdict = "not met"
    lines.append(f"the goal holds, all else as predicted, while every gate is idle in at least {idle_needed:.3f} of the edges")
    lines.append(f"goal of at most {args.goal_mw:.1f} mW core: {verdict} (predicted {core_after * mw:.2f} mW, "
                 f"{core_low * mw:.2f} to {core_high * mw:.2f} mW)")
    (folder / "power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except simulation.CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
