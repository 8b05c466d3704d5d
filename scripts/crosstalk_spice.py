"""Transistor-level pieces of the crosstalk noise check, simulated in ngspice with the kit's models."""

import itertools
import os
import re
import shutil
import subprocess
import threading
from concurrent.futures import ThreadPoolExecutor

import numpy as np

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
NETLISTS = [
    os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
    os.path.join(KIT, "libs.ref/sg13g2_io/spice/sg13g2_io.spi"),
    os.path.join(KIT, "libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_1024x16_c2_bm_bist.cdl"),
]
MODELS = os.path.join(KIT, "libs.tech/ngspice/models")
MOS_MODELS = {"sg13_lv_nmos": "n", "sg13_lv_pmos": "p", "sg13_hv_nmos": "n", "sg13_hv_pmos": "p"}

# Each corner's models, supply and temperature, as in the Liberty files of the same name. The I/O
# supply takes the I/O library's own voltage of the corner.
CORNERS = {
    "slow": {"models": "mos_ss", "vdd": 1.08, "iovdd": 3.0, "temp": 125.0},
    "typ": {"models": "mos_tt", "vdd": 1.20, "iovdd": 3.3, "temp": 25.0},
    "fast": {"models": "mos_ff", "vdd": 1.32, "iovdd": 3.6, "temp": -40.0},
}
RAIL = re.compile(r"^(vdd|vss|iovdd|iovss|vddarray)!?$", re.IGNORECASE)


class SpiceError(RuntimeError):
    pass


# kit netlists

class Netlist:
    def __init__(self, paths=NETLISTS):
        self.subckts = {}
        for path in paths:
            self._read(path)
        self._flat = {}

    def _read(self, path):
        lines = []
        with open(path) as handle:
            for raw in handle:
                line = raw.strip()
                if not line or line.startswith("*"):
                    continue
                if line.startswith("+") and lines:
                    lines[-1] += " " + line[1:]
                else:
                    lines.append(line)
        current = None
        for line in lines:
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".subckt":
                ports = [word for word in words[2:] if "=" not in word]
                current = {"ports": ports, "mos": [], "instances": []}
                self.subckts[words[1].lower()] = current
            elif keyword == ".ends":
                current = None
            elif current is None or keyword.startswith("."):
                continue
            elif keyword[0] == "m":
                params = " ".join(word for word in words[6:] if "=" in word)
                current["mos"].append((words[0], words[1:5], words[5].lower(), params))
            elif keyword[0] == "x":
                if "/" in words:
                    cut = words.index("/")
                    nodes, target, params = words[1:cut], words[cut + 1].lower(), words[cut + 2:]
                else:
                    plain = [word for word in words[1:] if "=" not in word]
                    nodes, target = plain[:-1], plain[-1].lower()
                    params = [word for word in words[1:] if "=" in word]
                if target in MOS_MODELS:
                    current["mos"].append((words[0], nodes[:4], target, " ".join(params)))
                else:
                    current["instances"].append((words[0], nodes, target))

    def has(self, cell):
        return cell.lower() in self.subckts

    def ports(self, cell):
        return self.subckts[cell.lower()]["ports"]

    def flat(self, cell):
        """Every transistor of a cell as (name, drain, gate, source, bulk, model, params)."""
        key = cell.lower()
        if key not in self._flat:
            found = []
            top = self.subckts[key]
            self._flatten(top, {port: port for port in top["ports"]}, "", found)
            self._flat[key] = found
        return self._flat[key]

    def _flatten(self, subckt, mapping, prefix, found):
        def net(name):
            if name in mapping:
                return mapping[name]
            if name.endswith("!"):
                return name
            return prefix + name
        for name, nodes, model, params in subckt["mos"]:
            drain, gate, source, bulk = (net(node) for node in nodes)
            found.append((prefix + name, drain, gate, source, bulk, model, params))
        for name, nodes, target in subckt["instances"]:
            child = self.subckts.get(target)
            if child is None:
                continue
            inner = {port: net(node) for port, node in zip(child["ports"], nodes)}
            self._flatten(child, inner, prefix + name + "/", found)


def rail_voltage(net, corner):
    base = net.rstrip("!").lower()
    if base in ("vss", "iovss"):
        return 0.0
    if base == "iovdd":
        return CORNERS[corner]["iovdd"]
    return CORNERS[corner]["vdd"]


def pin_net(netlist, cell, pin):
    """The port of the kit netlist that matches a Liberty or LEF pin name (A_ADDR[3] is A_ADDR<3>)."""
    wanted = pin.replace("[", "<").replace("]", ">").lower()
    for port in netlist.ports(cell):
        if port.lower() == wanted:
            return port
    raise SpiceError(f"{cell} has no port {pin} in the kit netlist")


class Cell:
    """A flattened kit cell with its transistors indexed by the nets on their gates and channels."""

    def __init__(self, netlist, name):
        self.name = name
        self.transistors = netlist.flat(name)
        self.ports = [port for port in netlist.ports(name) if not RAIL.match(port)]
        self.by_gate = {}
        self.by_channel = {}
        for t in self.transistors:
            self.by_gate.setdefault(t[2], []).append(t)
            for net in (t[1], t[3]):
                if not RAIL.match(net):
                    self.by_channel.setdefault(net, []).append(t)

    def stage(self, nets, by_gate):
        """The channel-connected stage around some nets: started from the transistors gated by them
        when by_gate is set, else from those with a drain or source on them. Returns the transistors,
        the stage's own nets and the other nets on its gates."""
        chosen = {}
        nodes = set()
        pending = []
        for net in nets:
            for t in (self.by_gate if by_gate else self.by_channel).get(net, []):
                chosen[t[0]] = t
                pending += [n for n in (t[1], t[3]) if not RAIL.match(n)]
        while pending:
            net = pending.pop()
            if net in nodes:
                continue
            nodes.add(net)
            for t in self.by_channel.get(net, []):
                if t[0] not in chosen:
                    chosen[t[0]] = t
                    pending += [n for n in (t[1], t[3]) if not RAIL.match(n) and n not in nodes]
        gates = {t[2] for t in chosen.values()}
        side = sorted(net for net in gates - nodes - set(nets) if not RAIL.match(net))
        return list(chosen.values()), sorted(nodes), side

    def first_stages(self, net):
        """The stages that the net's gates belong to, one per channel-connected group."""
        groups = []
        seen = set()
        for t in self.by_gate.get(net, []):
            if t[0] in seen:
                continue
            channel = [n for n in (t[1], t[3]) if not RAIL.match(n)]
            chosen, nodes, side = self.stage(channel, by_gate=False) if channel else ([t], [], [])
            if t not in chosen:
                chosen.append(t)
            gates = (set(side) | {member[2] for member in chosen}) - set(nodes) - {net}
            side = sorted(n for n in gates if not RAIL.match(n))
            seen.update(member[0] for member in chosen)
            groups.append((chosen, nodes, side))
        return groups

    def cone(self, stages, limit):
        """Adds the stages that drive the internal gates of some stages, back to the cell's ports, so
        that internal nets take values consistent with the ports. Returns the transistors and the
        ports and internal nets left on gates (internal ones only where the limit was reached)."""
        members = {t[0]: t for t in stages[0]}
        known = set(stages[1])
        pending = list(stages[2])
        free = set()
        while pending:
            net = pending.pop()
            if net in known or net in free:
                continue
            if net in self.ports or len(members) > limit:
                free.add(net)
                continue
            chosen, nodes, side = self.stage([net], by_gate=False)
            if not chosen:
                free.add(net)
                continue
            for t in chosen:
                members[t[0]] = t
            known.update(nodes)
            pending += side
        return list(members.values()), sorted(free - known)


# deck writing and running

class Deck:
    def __init__(self, corner, title):
        self.corner = corner
        self.lines = [title]
        self.names = {}

    def node(self, key):
        if key not in self.names:
            self.names[key] = f"n{len(self.names)}"
        return self.names[key]

    def add_stage(self, copy, transistors, fixed):
        """Instantiates transistors with their nets renamed for one copy; fixed maps nets to node names."""
        for name, drain, gate, source, bulk, model, params in transistors:
            nodes = []
            for position, net in enumerate((drain, gate, source, bulk)):
                if net in fixed:
                    nodes.append(fixed[net])
                elif RAIL.match(net):
                    nodes.append(self.rail(net))
                elif position == 3:
                    nodes.append(self.rail("vss" if MOS_MODELS[model] == "n" else "vdd"))
                else:
                    nodes.append(self.node((copy, net)))
            self.lines.append(f"X{copy}_{len(self.lines)} {' '.join(nodes)} {model} {params}")

    def rail(self, net):
        voltage = rail_voltage(net, self.corner)
        name = f"rail_{net.rstrip('!').lower()}"
        if name not in self.names.values():
            self.names[("rail", name)] = name
            self.lines.append(f"V{name} {name} 0 {voltage}")
        return name

    def text(self):
        setting = CORNERS[self.corner]
        head = [self.lines[0],
                f".lib {MODELS}/cornerMOSlv.lib {setting['models']}",
                f".lib {MODELS}/cornerMOShv.lib {setting['models']}",
                f".temp {setting['temp']}",
                ".option gmin=1e-15"]
        return "\n".join(head + self.lines[1:]) + "\n"


def run_deck(folder, name, text, control, timeout=600):
    os.makedirs(folder, exist_ok=True)
    # Decks run side by side in one folder, so the start-up file is put in place once, whole.
    target = os.path.join(folder, ".spiceinit")
    if not os.path.exists(target):
        partial = f"{target}.{os.getpid()}.{threading.get_ident()}"
        shutil.copyfile(os.path.join(KIT, "libs.tech/ngspice/.spiceinit"), partial)
        os.replace(partial, target)
    deck = os.path.join(folder, name + ".sp")
    with open(deck, "w") as handle:
        handle.write(text)
        handle.write(".control\n" + control + "\nquit\n.endc\n.end\n")
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, env=environment,
                            capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(folder, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr and "run simulation(s) aborted" in result.stdout + result.stderr:
        raise SpiceError(f"ngspice failed on {deck}, see {name}.log")
    return result.stdout


def read_table(path):
    """A wrdata file written with wr_singlescale and wr_vecnames."""
    with open(path) as handle:
        header = handle.readline().split()
        data = np.loadtxt(handle, ndmin=2)
    if data.size == 0:
        raise SpiceError(f"{path} holds no data")
    return header, data


def write_vectors(deck_names, path):
    return ("set wr_singlescale\nset wr_vecnames\noption numdgt=7\n"
            f"wrdata {path} " + " ".join(f"v({name})" for name in deck_names))


# receiver thresholds

def signature(transistors, net):
    """Names the devices of a stage by their local net names, so that copies of one subcircuit compare
    equal and are simulated once."""
    def label(name):
        if name == net:
            return "IN"
        if RAIL.match(name):
            return name.lower()
        return name.rpartition("/")[2] if "/" in name else "PORT"
    return tuple(sorted((t[5], t[6], label(t[1]), label(t[2]), label(t[3])) for t in transistors))


def receiver_thresholds(netlist, cell_name, pins, corner, folder, limit=800, max_inputs=8, isolated=False):
    """DC noise thresholds of some input pins of one cell at one corner.

    The first stage behind a pin, with the stages that drive its other gates back to the cell's ports,
    is swept from 0 to VDD and back with the other ports on every rail combination. The threshold is
    the distance from the sweep's start to the first point of unity gain on any first-stage node that
    swings over half the supply. Returns {pin: (low, high)}: the largest glitch above ground and below
    VDD that no such node amplifies.

    Where a latch holds every node still over both sweeps, the pin is swept again with its first stage
    alone and every other gate of that stage on the rails, which also covers the latch's other state."""
    vdd = CORNERS[corner]["vdd"]
    cell = Cell(netlist, cell_name)
    deck = Deck(corner, f"* input thresholds of {cell_name} at the {corner} corner")
    deck.lines.append(f"Vin sweep 0 {vdd}")
    watched = {}
    for pin in pins:
        net = pin_net(netlist, cell_name, pin)
        groups = cell.first_stages(net)
        if not groups:
            raise SpiceError(f"{cell_name}/{pin} drives no transistor gate")
        done = set()
        for number, first in enumerate(groups):
            transistors, free = (first[0], first[2]) if isolated else cell.cone(first, limit)
            key = signature(transistors, net)
            if key in done:
                continue
            done.add(key)
            if len(free) > max_inputs:
                raise SpiceError(f"{cell_name}/{pin}: {len(free)} free gates around a first stage")
            for index, values in enumerate(itertools.product((0, 1), repeat=len(free))):
                copy = f"{re.sub(r'[^A-Za-z0-9]', '_', pin)}_{number}_{index}"
                fixed = {net: "sweep"}
                for gate, value in zip(free, values):
                    fixed[gate] = deck.rail("vdd") if value else deck.rail("vss")
                deck.add_stage(copy, transistors, fixed)
                watched.setdefault(pin, []).extend(deck.node((copy, node)) for node in first[1])
    name = re.sub(r"[^A-Za-z0-9]", "_", cell_name + "_" + "_".join(pins) if len(pins) == 1 else cell_name)
    name += "_isolated" if isolated else ""
    all_nodes = [node for nodes in watched.values() for node in nodes]
    step = vdd / 300
    control = (f"dc Vin 0 {vdd} {step:.6g}\n" + write_vectors(all_nodes, name + "_up.dat") +
               f"\ndc Vin {vdd} 0 {-step:.6g}\n" + write_vectors(all_nodes, name + "_down.dat"))
    run_deck(folder, name, deck.text(), control)
    sweeps = {}
    for direction in ("up", "down"):
        header, data = read_table(os.path.join(folder, f"{name}_{direction}.dat"))
        sweeps[direction] = ({label.lower(): index for index, label in enumerate(header)}, data)
    results = {}
    for pin, nodes in watched.items():
        found = {}
        for direction, (column, data) in sweeps.items():
            sweep = data[:, 0]
            for node in nodes:
                wave = data[:, column[f"v({node})"]]
                if wave.max() - wave.min() < 0.5 * vdd:
                    continue
                gain = np.abs(np.gradient(wave, sweep))
                steep = np.nonzero(gain >= 1.0)[0]
                if steep.size == 0:
                    continue
                distance = abs(sweep[steep[0]] - sweep[0])
                found[direction] = min(found.get(direction, vdd), distance)
        if not found and isolated:
            raise SpiceError(f"{cell_name}/{pin}: no stage node switches over the sweeps")
        if not found:
            results.update(receiver_thresholds(netlist, cell_name, [pin], corner, folder, isolated=True))
            continue
        # A latch that a sweep cannot flip keeps its nodes still; that side takes the other's threshold.
        low = found.get("up", found.get("down"))
        high = found.get("down", found.get("up"))
        results[pin] = (float(low), float(high))
    return results


def all_thresholds(netlist, receivers, corner, folder, threads=4):
    """receivers: {cell: [pins]}. Returns {(cell, pin): (low, high)}."""
    def one(item):
        cell, pins = item
        return cell, receiver_thresholds(netlist, cell, pins, corner, os.path.join(folder, corner))
    # macros go one pin a deck, since their decks are large
    jobs = []
    for cell, pins in sorted(receivers.items()):
        if cell.startswith("sg13g2_"):
            jobs.append((cell, sorted(pins)))
        else:
            jobs += [(cell, [pin]) for pin in sorted(pins)]
    results = {}
    with ThreadPoolExecutor(threads) as pool:
        for cell, table in pool.map(one, jobs):
            for pin, value in table.items():
                results[(cell, pin)] = value
    return results


# driver output stages

def weakest_hold(netlist, cell_name, pin, corner, level, folder, probe_fraction=0.5, max_gates=10,
                 off_resistance=1e6):
    """The rail combination of the output stage's gates that holds the pin at level (0 or 1) with the
    least current while the pin is pulled probe_fraction of VDD away from it. A combination that holds
    through more than off_resistance only leaks and is left out. Returns (gates, values, ohms)."""
    vdd = CORNERS[corner]["vdd"]
    cell = Cell(netlist, cell_name)
    net = pin_net(netlist, cell_name, pin)
    chosen, nodes, side = cell.stage([net], by_gate=False)
    if not chosen:
        raise SpiceError(f"{cell_name}/{pin} has no transistor on it")
    if len(side) > max_gates:
        raise SpiceError(f"{cell_name}/{pin}: {len(side)} gates on its output stage")
    probe = vdd * (probe_fraction if level == 0 else 1 - probe_fraction)
    deck = Deck(corner, f"* holding strength of {cell_name}/{pin} at the {corner} corner")
    combos = list(itertools.product((0, 1), repeat=len(side)))
    for index, values in enumerate(combos):
        fixed = {net: f"out{index}"}
        for gate, value in zip(side, values):
            fixed[gate] = deck.rail("vdd") if value else deck.rail("vss")
        deck.add_stage(f"c{index}", chosen, fixed)
        deck.lines.append(f"Vforce{index} out{index} 0 {probe}")
    deck.lines.append(".op")
    name = re.sub(r"[^A-Za-z0-9]", "_", f"hold_{cell_name}_{pin}_{level}")
    control = "op\n" + "\n".join(f"print i(Vforce{index})" for index in range(len(combos)))
    text = run_deck(folder, name, deck.text(), control)
    currents = {}
    for match in re.finditer(r"i\(vforce(\d+)\)\s*=\s*([-+0-9.eE]+)", text, re.IGNORECASE):
        currents[int(match.group(1))] = float(match.group(2))
    if len(currents) != len(combos):
        raise SpiceError(f"{name}: read {len(currents)} of {len(combos)} currents")
    # A source's current is taken from its plus node through it, so a stage that pulls the pin down
    # gives a negative i(Vforce) and one that pulls it up a positive one.
    best = None
    for index, values in enumerate(combos):
        holding = -currents[index] if level == 0 else currents[index]
        if holding <= 0:
            continue
        resistance = abs(probe - (0 if level == 0 else vdd)) / holding
        if resistance > off_resistance:
            continue
        if best is None or resistance > best[2]:
            best = (side, values, resistance)
    if best is None:
        raise SpiceError(f"{cell_name}/{pin}: no gate combination holds it at {level}")
    return best


# aggressor waveforms

def slope_factor(netlist, corner, folder, cells=("sg13g2_inv_1", "sg13g2_buf_4", "sg13g2_buf_16"),
                 loads=(0.002, 0.02, 0.1), input_ramp=0.02):
    """Largest ratio of an output's peak slope to the slope of a linear ramp with the same 20-80%
    time, over some drivers and loads, for a fast input ramp (ns)."""
    vdd = CORNERS[corner]["vdd"]
    deck = Deck(corner, f"* output slopes against 20-80% slews at the {corner} corner")
    deck.lines.append(f"Vin in 0 PWL(0 0 0.1n 0 {0.1 + input_ramp}n {vdd} 1.5n {vdd} {1.5 + input_ramp}n 0)")
    outputs = []
    for cell in cells:
        transistors = netlist.flat(cell)
        output = [port for port in netlist.ports(cell) if port != "A" and not RAIL.match(port)][0]
        for load in loads:
            copy = f"{cell}_{int(load * 1e4)}"
            out = deck.node((copy, output))
            deck.add_stage(copy, transistors, {"A": "in", output: out})
            deck.lines.append(f"C{copy} {out} 0 {load}p")
            outputs.append(out)
    deck.lines.append(".tran 0.5p 3n")
    run_deck(folder, f"slopes_{corner}", deck.text(), "run\n" + write_vectors(outputs, f"slopes_{corner}.dat"))
    header, data = read_table(os.path.join(folder, f"slopes_{corner}.dat"))
    time = data[:, 0]
    worst = 0.0
    for column in range(1, data.shape[1]):
        wave = data[:, column]
        for part in (time < 1.5e-9, time >= 1.5e-9):
            piece, clock = wave[part], time[part]
            edge = piece if piece[-1] > piece[0] else vdd - piece
            start = clock[np.argmax(edge >= 0.2 * vdd)]
            stop = clock[np.argmax(edge >= 0.8 * vdd)]
            if stop <= start:
                raise SpiceError(f"slopes_{corner}: an edge of column {column} is not resolved")
            peak = np.max(np.abs(np.gradient(piece, clock)))
            worst = max(worst, peak * (stop - start) / (0.6 * vdd))
    return worst
