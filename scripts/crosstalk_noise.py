#!/usr/bin/env python3
"""Crosstalk noise bound on every signal and clock net of the routed layout."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crosstalk_spice as spice  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
SRAM = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
CORNER_FILES = {
    "slow": ("slow_1p08V_125C.spef", ["sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib",
                                      f"{SRAM}_slow_1p08V_125C.lib"]),
    "typ": ("typ_1p20V_25C.spef", ["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib",
                                   f"{SRAM}_typ_1p20V_25C.lib"]),
    "fast": ("fast_1p32V_m40C.spef", ["sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
                                      f"{SRAM}_fast_1p32V_m55C.lib"]),
}
MODES = ("func", "shift", "mbist")
SRAM_CONTROLS = {"A_MEN", "A_WEN", "A_REN", "A_CLK", "A_DLY", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
                 "A_BIST_REN", "A_BIST_CLK"}
CLASSES = ("clock", "reset", "scan_en", "test_mode", "sram_control")


class CheckError(RuntimeError):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    """Parses the body of a group from just after its '{'. Returns (group, next position)."""
    group = {"attrs": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1)
                child["type"], child["args"] = name, args
                group["groups"].append(child)
            else:
                group["attrs"][name] = args
                if tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return group, position + 1


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


def expand_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


class Library:
    """Pins, timing tables and slew conventions of the cells in some Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open(path) as handle:
                tokens = liberty_tokens(handle.read())
            start = tokens.index("{")
            library, _ = liberty_group(tokens, start + 1)
            self._read(library)

    def _read(self, library):
        attrs = library["attrs"]
        low = float(attrs.get("slew_lower_threshold_pct_rise", 20)) / 100
        high = float(attrs.get("slew_upper_threshold_pct_rise", 80)) / 100
        derate = float(attrs.get("slew_derate_from_library", 1))
        templates = {}
        for group in library["groups"]:
            if group["type"] == "lu_table_template":
                variables = [group["attrs"].get(f"variable_{axis}") for axis in (1, 2)]
                templates[group["args"][0]] = variables
        for cell_group in library["groups"]:
            if cell_group["type"] != "cell":
                continue
            cell = {"pins": {}, "slew": (low, high, derate), "clear": set(), "scan_enable": set()}
            self.cells[cell_group["args"][0]] = cell
            for group in cell_group["groups"]:
                if group["type"] in ("ff", "latch"):
                    for key in ("clear", "preset"):
                        if key in group["attrs"]:
                            cell["clear"].update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", group["attrs"][key]))
                if group["type"] == "pin":
                    self._pin(cell, group, {}, templates)
                if group["type"] == "bus":
                    for pin_group in group["groups"]:
                        if pin_group["type"] == "pin":
                            self._pin(cell, pin_group, group["attrs"], templates)
                if group["type"] == "test_cell":
                    for pin_group in group["groups"]:
                        if pin_group["attrs"].get("signal_type") == "test_scan_enable":
                            cell["scan_enable"].add(pin_group["args"][0])

    def _pin(self, cell, group, inherited, templates):
        attrs = dict(inherited)
        attrs.update(group["attrs"])
        for name in expand_bus(group["args"][0]):
            pin = cell["pins"].setdefault(name, {"direction": None, "capacitance": 0.0, "arcs": []})
            if "direction" in attrs:
                pin["direction"] = attrs["direction"]
            capacitance = [float(attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                           if key in attrs]
            if capacitance:
                pin["capacitance"] = max(capacitance)
            pin["function"] = attrs.get("function", pin.get("function"))
            pin["clock"] = attrs.get("clock") == "true" or pin.get("clock", False)
            for timing in group["groups"]:
                if timing["type"] != "timing":
                    continue
                kind = timing["attrs"].get("timing_type", "combinational")
                if any(word in kind for word in ("setup", "hold", "recovery", "removal", "width", "three_state",
                                                 "skew", "nochange", "period")):
                    continue
                arc = {}
                for table in timing["groups"]:
                    if table["type"] not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        continue
                    variables = templates.get(table["args"][0], [None, None])
                    index_1 = numbers(table["attrs"].get("index_1", []))
                    index_2 = numbers(table["attrs"].get("index_2", []))
                    values = np.array(numbers(table["attrs"]["values"]))
                    if index_2:
                        values = values.reshape(len(index_1), len(index_2))
                    else:
                        values = values.reshape(1, -1)
                    if variables[0] == "total_output_net_capacitance":
                        values, loads = values.T, index_1
                    elif variables[1] == "total_output_net_capacitance":
                        loads = index_2
                    else:
                        loads = []
                    arc[table["type"]] = (np.array(loads), values)
                if arc:
                    pin["arcs"].append(arc)

    def hold_resistance(self, cell_name, pin_name):
        """Driver resistance (ohm) holding the pin low and high: the steepest rise of delay or slew with
        load at the smallest input slew, taken as an exponential edge, over all arcs into the pin."""
        cell = self.cells.get(cell_name)
        if cell is None or pin_name not in cell["pins"]:
            return None
        low, high, derate = cell["slew"]
        result = []
        for delay_key, slew_key in (("cell_fall", "fall_transition"), ("cell_rise", "rise_transition")):
            worst = 0.0
            for arc in cell["pins"][pin_name]["arcs"]:
                for key, divisor in ((delay_key, math.log(2)),
                                     (slew_key, math.log((1 - low) / (1 - high)) / derate)):
                    if key not in arc or len(arc[key][0]) < 2:
                        continue
                    loads, values = arc[key]
                    slopes = np.diff(values[0]) / np.diff(loads)
                    worst = max(worst, float(slopes.max()) / divisor * 1e3)
            result.append(worst if worst > 0 else None)
        return tuple(result)

    def fastest_slew(self, cell_name, pin_name):
        """The smallest rise and fall transition anywhere in the pin's tables, or None."""
        cell = self.cells.get(cell_name)
        if cell is None or pin_name not in cell["pins"]:
            return None
        found = []
        for key in ("rise_transition", "fall_transition"):
            values = [float(arc[key][1].min()) for arc in cell["pins"][pin_name]["arcs"] if key in arc]
            found.append(min(values) if values else None)
        return tuple(found)

    def ramp_fraction(self, cell_name):
        """Part of the full swing that a reported slew of the cell spans, so that a linear edge of the
        same slope takes slew / fraction for the whole swing."""
        low, high, derate = self.cells[cell_name]["slew"] if cell_name in self.cells else (0.2, 0.8, 1.0)
        return (high - low) / derate


# SPEF

def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Nets of a SPEF file in farads and ohms, with node names resolved through its name map."""
    names = {}
    nets = {}
    pin_net = {}
    c_unit = r_unit = None
    units = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "F": 1.0, "OHM": 1.0, "KOHM": 1e3}

    def resolve(token):
        if token.startswith("*"):
            head, _, tail = token[1:].partition(":")
            head = names.get(head, head)
            return f"{head}:{tail}" if tail else head
        return unescape(token)

    couplings = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * units[words[2].upper()]
            elif key == "*NAME_MAP" or key == "*PORTS":
                section = key
            elif key == "*D_NET":
                section = None
                name = resolve(words[1])
                net = {"pins": [], "ground": {}, "coupling": [], "res": [], "total": float(words[2]) * c_unit}
                nets[name] = net
                net_name = name
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = net = None
            elif section == "*NAME_MAP" and key.startswith("*"):
                names[key[1:]] = unescape(words[1])
            elif net is None:
                continue
            elif section == "*CONN":
                node = resolve(words[1])
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net["pins"].append((key, node, words[2], cell))
                pin_net[node] = net_name
            elif section == "*CAP":
                if len(words) == 3:
                    node = resolve(words[1])
                    net["ground"][node] = net["ground"].get(node, 0.0) + float(words[2]) * c_unit
                elif len(words) == 4:
                    value = float(words[3]) * c_unit
                    if value > 0:
                        couplings[tuple(sorted((resolve(words[1]), resolve(words[2]))))] = value
                else:
                    raise CheckError(f"{path}: unread capacitance line in {net_name}: {line.strip()}")
            elif section == "*RES":
                if len(words) != 4:
                    raise CheckError(f"{path}: unread resistance line in {net_name}: {line.strip()}")
                net["res"].append((resolve(words[1]), resolve(words[2]), float(words[3]) * r_unit))
    if c_unit is None or r_unit is None:
        raise CheckError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise CheckError(f"{path}: no nets")

    # A coupling capacitance stands in the sections of both its nets, in the same node order, so each
    # pair is kept once and then given to both sides.
    parasitics = {"nets": nets, "pin_net": pin_net, "c_unit": c_unit}
    for (first, second), value in couplings.items():
        for own, other in ((first, second), (second, first)):
            name = node_net(own, parasitics)
            if name is not None:
                nets[name]["coupling"].append((own, other, value))
    return parasitics


def node_net(node, parasitics):
    if node in parasitics["pin_net"]:
        return parasitics["pin_net"][node]
    head = node.rpartition(":")[0] if ":" in node else node
    if head in parasitics["nets"]:
        return head
    return None


# timer slews

def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def timer_slews(arguments, corner, spef, folder):
    """{net: (rise, fall, clocks)} over all modes: the fastest nonzero slew of each edge, and every
    clock whose tree passes the net's driver."""
    slews = {}
    for mode in MODES:
        report = os.path.join(folder, f"slews_{corner}_{mode}.txt")
        environment = dict(os.environ, NOISE_CORNER=corner, NOISE_MODE=mode, NOISE_REPORT=report,
                           NOISE_DATABASE=arguments.database, NOISE_SPEF=spef)
        log = os.path.join(folder, f"slews_{corner}_{mode}.log")
        with open(log, "w") as handle:
            result = subprocess.run(arguments.layout.split() + ["flow/crosstalk_slews.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(report):
            raise CheckError(f"the timer stopped at {corner} {mode}, see {log}")
        with open(report) as handle:
            for line in handle:
                words = tcl_words(line)
                if len(words) != 5:
                    raise CheckError(f"{report}: unread line {line.strip()}")
                name, _, rise, fall, clocks = words
                entry = slews.setdefault(unescape(name), [math.inf, math.inf, set()])
                for index, value in ((0, rise), (1, fall)):
                    if value != "-" and float(value) > 0:
                        entry[index] = min(entry[index], float(value))
                entry[2].update(clocks.split())
    return slews


# per-net bound

def receivers_of(net_data, library):
    found = []
    for kind, node, direction, cell in net_data["pins"]:
        if kind == "*I" and direction in ("I", "B") and cell is not None:
            found.append((node, cell, node.rpartition(":")[2]))
    return found


def driver_of(net_data):
    drivers = [(kind, node, cell) for kind, node, direction, cell in net_data["pins"]
               if (kind == "*I" and direction in ("O", "B")) or (kind == "*P" and direction in ("I", "B"))]
    return drivers


def bound_net(name, net, context):
    """Peak glitch bound at every receiver for a victim held low and held high. Returns a list of
    (receiver node, cell, pin, level, bound, devgan, charge share, threshold)."""
    parasitics, library, vdd = context["parasitics"], context["library"], context["vdd"]
    nodes = {}

    def index(node):
        if node not in nodes:
            nodes[node] = len(nodes)
        return nodes[node]

    kind, driver_node, driver_cell = context["drivers"][name]
    index(driver_node)
    for node in net["ground"]:
        index(node)
    for a, b, _ in net["res"]:
        index(a)
        index(b)
    for victim_node, _, _ in net["coupling"]:
        index(victim_node)
    receivers = context["receivers"][name]
    for node, _, _ in receivers:
        index(node)
    size = len(nodes)
    conductance = np.zeros((size, size))
    for a, b, resistance in net["res"]:
        i, j = nodes[a], nodes[b]
        g = 1.0 / max(resistance, 1e-3)
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g

    # every node must reach the driver through the net's resistors
    parent = list(range(size))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    for a, b, _ in net["res"]:
        parent[root(nodes[a])] = root(nodes[b])
    if any(root(i) != root(nodes[driver_node]) for i in range(size)):
        raise CheckError("a node has no resistive path to the driver")

    node_cap = np.zeros(size)
    for node, value in net["ground"].items():
        node_cap[nodes[node]] += value
    for node, cell, pin in receivers:
        node_cap[nodes[node]] += library.cells.get(cell, {"pins": {}})["pins"].get(pin, {}).get("capacitance", 0.0) * 1e-12
    per_aggressor = {}
    for victim_node, other, value in net["coupling"]:
        node_cap[nodes[victim_node]] += value
        aggressor = node_net(other, parasitics) or "?" + other
        key = (aggressor, nodes[victim_node])
        per_aggressor[key] = per_aggressor.get(key, 0.0) + value

    results = []
    receiver_index = [nodes[node] for node, _, _ in receivers]
    for level, resistance in zip((0, 1), context["hold"][name]):
        if resistance is None:
            continue
        injected = np.zeros(size)
        share = {}
        slopes = {}
        for (aggressor, i), value in per_aggressor.items():
            ramp = context["ramp"](aggressor, rising=(level == 0))
            slopes[aggressor] = vdd / ramp
            injected[i] += value * vdd / ramp
            share[aggressor] = max(share.get(aggressor, 0.0), value / node_cap[i])
        matrix = conductance.copy()
        i = nodes[driver_node]
        matrix[i, i] += 1.0 / resistance
        voltage = np.linalg.solve(matrix, injected)
        charge = vdd * sum(share.values())
        first = [min(float(voltage[k]), charge) for k in receiver_index]
        window = None
        if any(value > context["threshold_of"](cell, pin, level) for value, (_, cell, pin) in zip(first, receivers)):
            window = ramp_window(matrix, node_cap, per_aggressor, slopes, vdd, receiver_index)
        for number, (node, cell, pin) in enumerate(receivers):
            threshold = context["thresholds"].get((cell, pin))
            if threshold is None:
                continue
            devgan = float(voltage[nodes[node]])
            bound = min(devgan, charge)
            tight = None if window is None else float(window[number])
            if tight is not None:
                bound = min(bound, tight)
            results.append((node, cell, pin, level, bound, devgan, charge, threshold[level], tight))
    return results, per_aggressor


def ramp_window(matrix, node_cap, per_aggressor, slopes, vdd, receiver_index):
    """Peak of the linear victim network's response at its receivers, summed over aggressors, each
    aggressor a full-swing ramp at its steepest slope and at its own worst time.

    The network's impulse responses are positive, and those of an RC tree unimodal, so no waveform of
    that peak slope and swing gives more than the worst-placed ramp. Summing the aggressors' peaks
    covers every alignment."""
    capacitance = np.maximum(node_cap, 1e-19)
    scale = 1.0 / np.sqrt(capacitance)
    rates, vectors = np.linalg.eigh(matrix * scale[:, None] * scale[None, :])
    rates = np.maximum(rates, 1e-30)
    modes = scale[:, None] * vectors
    receivers = modes[receiver_index, :]
    total = np.zeros(len(receiver_index))
    injection = {}
    for (aggressor, i), value in per_aggressor.items():
        injection.setdefault(aggressor, np.zeros(len(node_cap)))[i] += value * slopes[aggressor]
    slowest = 1.0 / rates.min()
    fastest = 1.0 / rates.max()
    for aggressor, current in injection.items():
        duration = vdd / slopes[aggressor]
        after = np.concatenate(([0.0], np.geomspace(max(fastest, 1e-16) * 1e-2, 8 * slowest, 240)))
        weights = modes.T @ current
        # response after the ramp ends, for each mode: (exp(-r (t - T)) - exp(-r t)) / r
        rate = rates[:, None]
        shape = (np.exp(-rate * after[None, :]) - np.exp(-rate * (after[None, :] + duration))) / rate
        response = receivers @ (weights[:, None] * shape)
        total += response.max(axis=1)
    return total


# special classes

def classify(parasitics, library, slews, require):
    nets = parasitics["nets"]
    receivers = {}
    drivers = {}
    for name, net in nets.items():
        for kind, node, direction, cell in net["pins"]:
            if kind == "*I" and direction == "I":
                receivers.setdefault(name, []).append((node, cell))
            if kind == "*I" and direction == "O":
                drivers[name] = (node, cell)
    inputs_of = {}
    for name, items in receivers.items():
        for node, cell in items:
            inputs_of.setdefault(node.rpartition(":")[0], []).append(name)
    outputs_of = {}
    for name, (node, cell) in drivers.items():
        outputs_of.setdefault(node.rpartition(":")[0], []).append(name)

    def repeater(cell):
        pins = library.cells.get(cell, {"pins": {}})["pins"]
        ins = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outs = [data.get("function") for data in pins.values() if data["direction"] == "output"]
        return len(ins) == 1 and len(outs) == 1 and outs[0] is not None and \
            outs[0].replace(" ", "").strip("()!'") == ins[0]

    def forward(port):
        # sign-off's SPEF leaves out the pad-side nets, so the tree starts at the pad's core pin
        found, pending = set(), [port] + [name for name, (node, cell) in drivers.items()
                                           if node == f"u_pad_{port}:p2c"]
        while pending:
            name = pending.pop()
            if name in found or name not in nets:
                continue
            found.add(name)
            for node, cell in receivers.get(name, []):
                if repeater(cell) or cell.startswith("sg13g2_IOPadIn"):
                    pending += outputs_of.get(node.rpartition(":")[0], [])
        return found

    def backward(seeds):
        found, pending = set(), list(seeds)
        while pending:
            name = pending.pop()
            if name in found:
                continue
            found.add(name)
            if name in drivers and repeater(drivers[name][1]):
                pending += inputs_of.get(drivers[name][0].rpartition(":")[0], [])
        return found

    classes = {key: set() for key in CLASSES}
    for name in nets:
        for node, cell in receivers.get(name, []):
            pin = node.rpartition(":")[2]
            data = library.cells.get(cell, {"clear": set(), "scan_enable": set()})
            if pin in data["clear"]:
                classes["reset"].add(name)
            if pin in data["scan_enable"] or (pin == "SCE" and cell.startswith("sg13g2_sdf")):
                classes["scan_en"].add(name)
            if cell == SRAM and pin in SRAM_CONTROLS:
                classes["sram_control"].add(name)
        if slews.get(name, (0, 0, set()))[2]:
            classes["clock"].add(name)
    classes["reset"] = backward(classes["reset"]) | forward("rst_n")
    classes["scan_en"] = backward(classes["scan_en"]) | forward("scan_en")
    classes["test_mode"] = forward("test_mode")
    for key in CLASSES:
        if require and not classes[key]:
            raise CheckError(f"found no {key} nets")
    return classes


# whole corner

def pad_ring(net):
    for kind, node, direction, cell in net["pins"]:
        if kind == "*P" or (cell and (cell.startswith("bondpad") or node.endswith(":pad"))):
            return True
    return False


def analyze_corner(arguments, corner, netlist):
    spef_name, lib_names = CORNER_FILES[corner]
    spef = arguments.spef.get(corner) or os.path.join(arguments.parasitics, spef_name)
    folder = os.path.join(arguments.build, corner)
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    vdd = spice.CORNERS[corner]["vdd"]
    library = Library([os.path.join(arguments.liberty_dir, name) for name in lib_names])
    parasitics = read_spef(spef)
    nets = parasitics["nets"]
    log = [f"{corner}: {len(nets)} nets read from {spef} (C_UNIT {parasitics['c_unit'] * 1e12:g} pF)"]

    if arguments.layout:
        slews = timer_slews(arguments, corner, spef, folder)
    else:
        slews = {}
        log.append(f"{corner}: no timer, every aggressor takes its driver's fastest Liberty slew")

    # drivers, receivers and the nets left out
    skipped = {"pad ring": [], "no receiver": [], "no driver": [], "several drivers": []}
    drivers, receivers_by_net, victims = {}, {}, []
    for name, net in nets.items():
        if pad_ring(net):
            skipped["pad ring"].append(name)
            continue
        found = driver_of(net)
        if not found:
            skipped["no driver"].append(name)
            continue
        if len(found) > 1:
            skipped["several drivers"].append(name)
            continue
        drivers[name] = found[0]
        loads = receivers_of(net, library)
        receivers_by_net[name] = loads
        if not loads:
            skipped["no receiver"].append(name)
            continue
        victims.append(name)

    # receiver thresholds from the kit's transistors; diode cells only load the net
    wanted = {}
    load_only = set()
    for name in victims:
        for node, cell, pin in receivers_by_net[name]:
            if cell.startswith("sg13g2_antenna") or cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                load_only.add(cell)
                continue
            if not netlist.has(cell):
                raise CheckError(f"no kit netlist for receiver {cell}")
            wanted.setdefault(cell, set()).add(pin)
    thresholds = spice.all_thresholds(netlist, wanted, corner, os.path.join(arguments.build, "thresholds"),
                                      threads=arguments.threads)

    # holding resistance: Liberty, checked against the kit's output stages
    hold_folder = os.path.join(arguments.build, "hold", corner)
    driver_pins = sorted({(cell, node.rpartition(":")[2]) for kind, node, cell in drivers.values() if kind == "*I"})
    hold_table = {}
    spice_holds = {}

    def measure(item):
        cell, pin = item
        values = []
        for level in (0, 1):
            try:
                values.append(spice.weakest_hold(netlist, cell, pin, corner, level, hold_folder)[2])
            except spice.SpiceError as error:
                if "no gate combination holds" not in str(error):
                    raise
                values.append(None)
        return item, tuple(values)
    with ThreadPoolExecutor(arguments.threads) as pool:
        for item, values in pool.map(measure, [pin for pin in driver_pins if netlist.has(pin[0])]):
            spice_holds[item] = values
    for cell, pin in driver_pins:
        from_liberty = library.hold_resistance(cell, pin)
        measured = spice_holds.get((cell, pin))
        chosen = []
        for level in (0, 1):
            candidates = [value for value in ((from_liberty or (None, None))[level],
                                              measured[level] if measured else None) if value]
            # a tie cell holds one level only and has no timing arcs
            if not candidates and (from_liberty is not None and from_liberty[level] is not None or measured is None):
                raise CheckError(f"no holding resistance for {cell}/{pin} at {level}")
            chosen.append(max(candidates) if candidates else None)
        hold_table[(cell, pin)] = (from_liberty, measured, tuple(chosen))

    # aggressor ramps: the fastest slew over the modes, widened to a full swing and steepened by the
    # drivers' measured peak slope
    factor = spice.slope_factor(netlist, corner, os.path.join(arguments.build, "slopes"))
    floor_used = set()
    fastest_all = []

    def liberty_ramp(aggressor, rising):
        kind, node, cell = drivers[aggressor]
        slew = library.fastest_slew(cell, node.rpartition(":")[2]) if kind == "*I" else None
        value = slew[0 if rising else 1] if slew else None
        if value is None:
            return None
        return value / library.ramp_fraction(cell)

    def ramp(aggressor, rising):
        if aggressor.startswith("?") or aggressor not in drivers:
            unknown.add(aggressor)
            return fastest_ramp
        kind, node, cell = drivers[aggressor]
        entry = slews.get(aggressor)
        value = entry[0 if rising else 1] if entry else math.inf
        if math.isinf(value):
            floor_used.add(aggressor)
            full = liberty_ramp(aggressor, rising)
            if full is None:
                return fastest_ramp
        else:
            full = value / (library.ramp_fraction(cell) if kind == "*I" else 0.6)
        return max(full * 1e-9 / factor, 1e-13)

    for name in drivers:
        for rising in (True, False):
            entry = slews.get(name)
            value = entry[0 if rising else 1] if entry else math.inf
            kind, node, cell = drivers[name]
            if not math.isinf(value) and kind == "*I":
                fastest_all.append(value / library.ramp_fraction(cell))
            elif kind == "*I":
                full = liberty_ramp(name, rising)
                if full:
                    fastest_all.append(full)
    fastest_ramp = max(min(fastest_all) * 1e-9 / factor, 1e-13)
    unknown = set()

    context = {"parasitics": parasitics, "library": library, "vdd": vdd, "drivers": drivers,
               "receivers": {name: [(n, c, p) for n, c, p in loads if c not in load_only]
                             for name, loads in receivers_by_net.items()},
               "thresholds": thresholds, "ramp": ramp,
               "threshold_of": lambda cell, pin, level: thresholds.get((cell, pin), (math.inf, math.inf))[level]}
    hold = {}
    for name in victims:
        kind, node, cell = drivers[name]
        if kind == "*P":
            continue
        hold[name] = hold_table[(cell, node.rpartition(":")[2])][2]
    context["hold"] = hold

    rows, errors = [], []
    for name in victims:
        try:
            results, per_aggressor = bound_net(name, nets[name], context)
        except (CheckError, np.linalg.LinAlgError) as error:
            errors.append((name, str(error)))
            continue
        if not results:
            continue
        worst = max(results, key=lambda item: item[4] / item[7])
        coupling = sum(per_aggressor.values())
        top = {}
        for (aggressor, _), value in per_aggressor.items():
            top[aggressor] = top.get(aggressor, 0.0) + value
        main = max(top, key=top.get) if top else ""
        rows.append({"corner": corner, "net": name, "driver": drivers[name][2],
                     "hold_low": hold[name][0], "hold_high": hold[name][1],
                     "ground_f": sum(nets[name]["ground"].values()), "coupling_f": coupling,
                     "aggressors": len(top), "main_aggressor": main,
                     "receiver": worst[0], "receiver_cell": worst[1], "level": "low" if worst[3] == 0 else "high",
                     "bound_v": worst[4], "devgan_v": worst[5], "charge_v": worst[6], "threshold_v": worst[7],
                     "window_v": "" if worst[8] is None else worst[8],
                     "ratio": worst[4] / worst[7]})
    log.append(f"{corner}: {len(rows)} victims bounded, slope factor {factor:.3f}, "
               f"{len(floor_used)} aggressors on their Liberty floor, {len(unknown)} coupling nodes on no net, "
               f"{time.time() - started:.0f} s")
    return {"corner": corner, "rows": rows, "errors": errors, "skipped": skipped, "log": log, "vdd": vdd,
            "factor": factor, "thresholds": thresholds, "hold_table": hold_table, "parasitics": parasitics,
            "drivers": drivers, "receivers": context["receivers"], "hold": hold, "ramp": ramp,
            "library": library, "unknown": sorted(unknown), "floor": sorted(floor_used)}


# SPICE refinement of the worst nets

def refine(result, name, netlist, folder):
    """Peak glitch at the receivers of one victim net from a transient run of its extracted network,
    its driver's output stage at its weakest holding state and its aggressors as steepest ramps behind
    their coupling capacitances, for three alignments of the ramps. Returns [(level, receiver, peak,
    threshold)] worst first."""
    corner, vdd = result["corner"], result["vdd"]
    net = result["parasitics"]["nets"][name]
    kind, driver_node, driver_cell = result["drivers"][name]
    driver_pin = driver_node.rpartition(":")[2]
    receivers = result["receivers"][name]
    library = result["library"]
    outcome = []
    for level in (0, 1):
        gates, values, _ = spice.weakest_hold(netlist, driver_cell, driver_pin, corner, level, folder)
        cell = spice.Cell(netlist, driver_cell)
        port = spice.pin_net(netlist, driver_cell, driver_pin)
        chosen = cell.stage([port], by_gate=False)[0]
        deck = spice.Deck(corner, f"* coupled network of {name}, victim held {'low' if level == 0 else 'high'}")
        ramps = {}
        for _, other, _ in net["coupling"]:
            aggressor = node_net(other, result["parasitics"]) or "?" + other
            ramps[aggressor] = result["ramp"](aggressor, rising=(level == 0))
        longest = max(ramps.values()) if ramps else 1e-10
        watched = []
        for alignment in ("start", "middle", "end"):
            fixed = {port: deck.node((alignment, driver_node))}
            for gate, value in zip(gates, values):
                fixed[gate] = deck.rail("vdd") if value else deck.rail("vss")
            deck.add_stage(alignment, chosen, fixed)
            for number, (a, b, resistance) in enumerate(net["res"]):
                deck.lines.append(f"R{alignment}{number} {deck.node((alignment, a))} {deck.node((alignment, b))} "
                                  f"{max(resistance, 1e-3):.6g}")
            for number, (node, value) in enumerate(net["ground"].items()):
                deck.lines.append(f"C{alignment}g{number} {deck.node((alignment, node))} 0 {value:.6g}")
            for number, (node, cell, pin) in enumerate(receivers):
                load = library.cells.get(cell, {"pins": {}})["pins"].get(pin, {}).get("capacitance", 0.0)
                deck.lines.append(f"C{alignment}r{number} {deck.node((alignment, node))} 0 {load * 1e-12:.6g}")
            sources = {}
            for aggressor, duration in ramps.items():
                start = {"start": 0.0, "middle": (longest - duration) / 2, "end": longest - duration}[alignment]
                begin, finish = 1e-10 + start, 1e-10 + start + duration
                low, high = (0.0, vdd) if level == 0 else (vdd, 0.0)
                source = f"a{len(sources)}_{alignment}"
                sources[aggressor] = source
                deck.lines.append(f"V{source} {source} 0 PWL(0 {low} {begin:.6g} {low} {finish:.6g} {high})")
            for number, (node, other, value) in enumerate(net["coupling"]):
                aggressor = node_net(other, result["parasitics"]) or "?" + other
                deck.lines.append(f"C{alignment}c{number} {deck.node((alignment, node))} {sources[aggressor]} "
                                  f"{value:.6g}")
            watched += [(alignment, node, cell, pin, deck.node((alignment, node))) for node, cell, pin in receivers]
        stop = 1e-10 + longest + 2e-9
        deck.lines.append(f".tran {longest / 200:.4g} {stop:.4g}")
        title = re.sub(r"[^A-Za-z0-9]", "_", f"refine_{name}_{level}")[:120]
        spice.run_deck(folder, title, deck.text(),
                       "run\n" + spice.write_vectors([item[4] for item in watched], title + ".dat"))
        header, data = spice.read_table(os.path.join(folder, title + ".dat"))
        column = {label.lower(): index for index, label in enumerate(header)}
        for alignment, node, cell, pin, deck_node in watched:
            wave = data[:, column[f"v({deck_node})"]]
            peak = float(wave.max() - wave[0]) if level == 0 else float(wave[0] - wave.min())
            threshold = result["thresholds"].get((cell, pin))
            if threshold is None:
                continue
            outcome.append((level, node, alignment, peak, threshold[level]))
    outcome.sort(key=lambda item: item[3] / item[4], reverse=True)
    return outcome


# report

def write_reports(arguments, results, refined, runtime):
    os.makedirs(arguments.out, exist_ok=True)
    fields = ["corner", "net", "class", "driver", "hold_low", "hold_high", "ground_f", "coupling_f", "aggressors",
              "main_aggressor", "receiver", "receiver_cell", "level", "bound_v", "devgan_v", "charge_v", "window_v",
              "threshold_v", "ratio", "status"]
    all_rows = []
    for result in results:
        for row in result["rows"]:
            row["class"] = " ".join(key for key in CLASSES if row["net"] in result["classes"][key])
            refinement = refined.get((result["corner"], row["net"]))
            if row["ratio"] <= 1.0:
                row["status"] = "pass"
            elif refinement is not None and refinement[0][3] <= refinement[0][4]:
                row["status"] = "pass after SPICE"
            else:
                row["status"] = "FAIL"
            all_rows.append(row)
        with open(os.path.join(arguments.out, f"nets_{result['corner']}.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            for row in sorted(result["rows"], key=lambda item: -item["ratio"]):
                writer.writerow({key: (f"{value:.4g}" if isinstance(value, float) else value)
                                 for key, value in row.items()})

    # the factors behind the bounds, per corner
    for result in results:
        with open(os.path.join(arguments.out, f"thresholds_{result['corner']}.csv"), "w") as handle:
            handle.write("cell,pin,low_v,high_v\n")
            for (cell, pin), (low, high) in sorted(result["thresholds"].items()):
                handle.write(f"{cell},{pin},{low:.4f},{high:.4f}\n")
        with open(os.path.join(arguments.out, f"holding_{result['corner']}.csv"), "w") as handle:
            handle.write("cell,pin,liberty_low_ohm,liberty_high_ohm,spice_low_ohm,spice_high_ohm,used_low_ohm,used_high_ohm\n")
            for (cell, pin), (liberty, measured, used) in sorted(result["hold_table"].items()):
                values = list(liberty or (None, None)) + list(measured or (None, None)) + list(used)
                handle.write(f"{cell},{pin}," + ",".join("" if value is None else f"{value:.0f}" for value in values) + "\n")

    def line(row):
        return (f"{row['corner']:<5} {row['net'][:60]:<60} {row['driver'][:18]:<18} {row['level']:<4} "
                f"{row['bound_v']:7.3f} {row['threshold_v']:7.3f} {row['ratio']:6.3f} {row['status']}")
    header = f"{'corner':<5} {'net':<60} {'driver':<18} {'held':<4} {'bound':>7} {'thresh':>7} {'ratio':>6} status"
    text = ["Crosstalk noise bound on the routed layout", ""]
    for result in results:
        text += result["log"]
    text.append("")
    text.append("Corner summary (bound and threshold in volts, ratio = bound / threshold)")
    text.append(f"{'corner':<6} {'victims':>8} {'over':>6} {'fail':>6} {'worst ratio':>12}  worst net")
    failures = []
    for result in results:
        rows = result["rows"]
        worst = max(rows, key=lambda item: item["ratio"]) if rows else None
        over = sum(1 for row in rows if row["ratio"] > 1)
        failed = [row for row in rows if row["status"] == "FAIL"]
        failures += failed
        text.append(f"{result['corner']:<6} {len(rows):>8} {over:>6} {len(failed):>6} "
                    f"{(worst['ratio'] if worst else 0):>12.3f}  {worst['net'] if worst else '-'}")
    text += ["", "Worst 20 nets over all corners", header]
    text += [line(row) for row in sorted(all_rows, key=lambda item: -item["ratio"])[:20]]
    for key in CLASSES:
        text += ["", f"Class {key}: worst 10 of each corner", header]
        for result in results:
            members = [row for row in result["rows"] if row["net"] in result["classes"][key]]
            text.append(f"{result['corner']}: {len(members)} nets, "
                        f"{sum(1 for row in members if row['ratio'] > 1)} over the threshold")
            text += [line(row) for row in sorted(members, key=lambda item: -item["ratio"])[:10]]
    text += ["", "SPICE refinement (peak at the receiver input against its DC threshold)"]
    if not refined:
        text.append("no net was over its threshold, none refined")
    for (corner, name), outcome in refined.items():
        level, node, alignment, peak, threshold = outcome[0]
        text.append(f"{corner:<5} {name[:60]:<60} held {'low' if level == 0 else 'high'} at {node}, "
                    f"{alignment} aligned: peak {peak:.3f} V, threshold {threshold:.3f} V")
    text += ["", "Not analyzed"]
    errors = []
    for result in results:
        for reason, names in result["skipped"].items():
            if names:
                text.append(f"{result['corner']}: {len(names)} nets, {reason}: {' '.join(sorted(names)[:12])}"
                            f"{' ...' if len(names) > 12 else ''}")
        for name, message in result["errors"]:
            errors.append((result["corner"], name, message))
            text.append(f"{result['corner']}: {name} could not be bounded: {message}")
    text.append("")
    text.append(f"runtime {runtime:.0f} s")
    if failures or errors:
        names = sorted({row["net"] for row in failures} | {name for _, name, _ in errors})
        verdict = (f"crosstalk noise: FAIL, {len(failures)} net-corners over the threshold after refinement and "
                   f"{len(errors)} not bounded: {' '.join(names[:10])}{' ...' if len(names) > 10 else ''}")
    else:
        worst = max(all_rows, key=lambda item: item["ratio"])
        verdict = (f"crosstalk noise: PASS, {len(all_rows)} net-corners, worst {worst['net']} at {worst['corner']} "
                   f"{worst['bound_v']:.3f} V against {worst['threshold_v']:.3f} V")
    text.append(verdict)
    with open(os.path.join(arguments.out, "crosstalk_noise.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return text, not (failures or errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parasitics", help="folder of sign-off's SPEF files, one per corner")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--liberty-dir", default=PLATFORM)
    parser.add_argument("--layout", help="the layout tool's command; without it the slews come from Liberty")
    parser.add_argument("--database")
    parser.add_argument("--refine", type=int, default=5, help="nets over the threshold refined per corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--victims", help="writes the nets that fail, for a repair, and then passes if every net "
                        "was bounded")
    arguments = parser.parse_args()
    arguments.spef = dict(item.split("=", 1) for item in arguments.spef)
    started = time.time()
    try:
        if arguments.layout and not arguments.database:
            raise CheckError("--layout needs --database")
        if arguments.database and not os.path.exists(arguments.database):
            raise CheckError(f"no database {arguments.database}")
        netlist = spice.Netlist()
        results = []
        for corner in arguments.corners.split(","):
            result = analyze_corner(arguments, corner, netlist)
            slews = {}
            if arguments.layout:
                for mode in MODES:
                    with open(os.path.join(arguments.build, corner, f"slews_{corner}_{mode}.txt")) as handle:
                        for line in handle:
                            words = tcl_words(line)
                            entry = slews.setdefault(unescape(words[0]), [0, 0, set()])
                            entry[2].update(words[4].split())
            result["classes"] = classify(result["parasitics"], result["library"], slews, bool(arguments.layout))
            results.append(result)
            print("\n".join(result["log"]), flush=True)
        refined = {}
        for result in results:
            over = sorted((row for row in result["rows"] if row["ratio"] > 1), key=lambda item: -item["ratio"])
            for row in over[:arguments.refine]:
                folder = os.path.join(arguments.build, "refine", result["corner"])
                refined[(result["corner"], row["net"])] = refine(result, row["net"], netlist, folder)
        text, passed = write_reports(arguments, results, refined, time.time() - started)
        if arguments.victims:
            failed = sorted({(row["net"], row["driver"]) for result in results for row in result["rows"]
                             if row["status"] == "FAIL"})
            with open(arguments.victims, "w") as handle:
                handle.writelines(f"{net}\t{driver}\n" for net, driver in failed)
            unbounded = sum(len(result["errors"]) for result in results)
            print(f"crosstalk noise: {len(failed)} nets listed for repair in {arguments.victims}, "
                  f"{unbounded} not bounded")
            return 0 if unbounded == 0 else 1
    except (CheckError, spice.SpiceError, OSError, subprocess.SubprocessError) as error:
        print(f"crosstalk noise: FAIL, the check could not run: {error}")
        return 1
    print("\n".join(text[-30:]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
