#!/usr/bin/env python3
"""Idle fraction of every clock gate of a gated netlist on a run of the chip's testbench."""

import argparse
import hashlib
import json
import re
import shlex
import subprocess
from pathlib import Path

import signoff_simulation as simulation

GATE_CELL = "sg13g2_slgcp_1"
# synthesis names the gates that it builds clockgate$_N; instanced gates keep their wrapper's name
NEW_GATE = re.compile(r"clockgate\$_\d+")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Counting windows. A window opens at a falling clk edge and then stays open to the end of the run.
# run: every rising edge, which is the window of sign-off's power figure
# active: from the edge at which the bench has released all four channels
# steady: from the edge at which every channel has sent its first frame without the filling bit
WINDOWS = ("run", "active", "steady")
WINDOW_OPEN = {
    "run": "1'b1",
    "active": " && ".join(f"berneray_tb.channel_started[{c}]" for c in range(4)),
    "steady": " && ".join(f"berneray_tb.first_clean_output[{c}] >= 0" for c in range(4)),
}


def read_cells(path):
    """Instances of a flat structural netlist: (cell, name, {pin: net})."""
    text = simulation.need(path, "netlist").read_text()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells.append((cell, name.lstrip("\\"), pins))
    if not cells:
        raise simulation.CheckError(f"no cell instances in {path}")
    return cells


def gate_groups(cells):
    """New clock gates in netlist order with the registers on their gated clocks."""
    gates = [(name, pins) for cell, name, pins in cells if cell == GATE_CELL]
    new = [(name, pins) for name, pins in gates if NEW_GATE.fullmatch(name)]
    if not new:
        found = ", ".join(name for name, _ in gates) or "none"
        raise simulation.CheckError(f"no clock gate of synthesis (clockgate$_N) in the netlist; {GATE_CELL} found: {found}")
    by_clock = {}
    for name, pins in new:
        if not pins.get("GCLK") or not pins.get("GATE"):
            raise simulation.CheckError(f"clock gate {name} has no GCLK or GATE net")
        by_clock[pins["GCLK"]] = name
    registers = {name: [] for name, _ in new}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if net not in by_clock or (cell == GATE_CELL and pin == "GCLK"):
                continue
            # a register behind a buffer or a second gate would escape the count
            if pin != "CLK" or "Q" not in pins or "D" not in pins:
                raise simulation.CheckError(f"the gated clock of {by_clock[net]} reaches pin {pin} of {name} ({cell}), not a register")
            registers[by_clock[net]].append(name)
    empty = [name for name, flops in registers.items() if not flops]
    if empty:
        raise simulation.CheckError(f"clock gates with no register on their clock: {', '.join(empty[:5])}")
    others = [name for name, _ in gates if not NEW_GATE.fullmatch(name)]
    return [(name, registers[name]) for name, _ in new], others


def register_signal(flop):
    """RTL signal and flat bit of a register cell named SIGNAL[BIT]$_TYPE_ (bit None for a scalar)."""
    match = re.fullmatch(r"(u_core\.[\w.]+?)(?:\[(\d+)\])?(?:\$\w+)?", flop)
    if not match:
        raise simulation.CheckError(f"register {flop} does not name an RTL signal of the core")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def unit_of(flops):
    units = sorted({flop.split(".")[1] for flop in flops})
    return units[0] if len(units) == 1 else "+".join(units)


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(str(low) if low == high else f"{low}:{high}" for low, high in ranges)


def register_summary(flops):
    """Compact list of a group's registers, such as header_tag[0:7]."""
    bits = {}
    for flop in flops:
        signal, bit = register_signal(flop)
        bits.setdefault(signal.split(".", 2)[2], []).append(bit)
    return " ".join(signal if indices == [None] else f"{signal}[{bit_ranges(indices)}]"
                    for signal, indices in bits.items())


def window_lines():
    lines = [f"  bit [{len(WINDOWS) - 1}:0] window = 1;", f"  bit [{len(WINDOWS) - 1}:0] edge_window = 0;"]
    lines.append(f"  longint unsigned edges [{len(WINDOWS)}] = '{{default: 0}};")
    return lines


def window_update():
    return [f"    if ({WINDOW_OPEN[window]}) window[{index}] = 1'b1;" for index, window in enumerate(WINDOWS)]


def netlist_probe(groups, width):
    """Module beside the bench that counts each gate's enable at every rising clk edge."""
    count = len(groups)
    lines = ["`timescale 1ns/1ps", "module gate_activity_probe;", f"  localparam int GATES = {count};",
             f"  localparam int WINDOWS = {len(WINDOWS)};", "  wire [GATES-1:0] enable;",
             "  wire [GATES-1:0] gated_clock;", f"  wire [{width - 1}:0] group_value [GATES];",
             f"  wire [{width - 1}:0] group_data [GATES];"]
    lines += window_lines()
    for counter in ("open_edges", "closed_edges", "unknown_edges", "pulses", "enable_changes", "held", "data_changes"):
        lines.append(f"  longint unsigned {counter} [WINDOWS][GATES] = '{{default: '{{default: 0}}}};")
    lines += [f"  logic [GATES-1:0] last_enable = 'x;", f"  logic [{width - 1}:0] value_at_edge [GATES];",
              f"  logic [{width - 1}:0] last_data [GATES];", "  bit data_sampled = 0;", ""]

    # gate pins and register outputs
    for index, (gate, flops) in enumerate(groups):
        lines.append(f"  assign enable[{index}] = berneray_tb.dut.\\{gate} .GATE;")
        lines.append(f"  assign gated_clock[{index}] = berneray_tb.dut.\\{gate} .GCLK;")
        padding = f"{width - len(flops)}'b0, " if len(flops) < width else ""
        for vector, pin in (("group_value", "Q"), ("group_data", "D")):
            bits = ", ".join(f"berneray_tb.dut.\\{flop} .{pin}" for flop in reversed(flops))
            lines.append(f"  assign {vector}[{index}] = {{{padding}{bits}}};")
    lines += [
        "",
        "  // The enable is read before the edge's register updates land, which is what the gate's latch holds.",
        "  always @(posedge berneray_tb.clk) begin",
        "    edge_window = window;",
        "    for (int w = 0; w < WINDOWS; w++)",
        "      if (window[w]) begin",
        "        edges[w]++;",
        "        for (int g = 0; g < GATES; g++) begin",
        "          if (enable[g] === 1'b1) open_edges[w][g]++;",
        "          else if (enable[g] === 1'b0) closed_edges[w][g]++;",
        "          else unknown_edges[w][g]++;",
        "          if (enable[g] !== last_enable[g] && last_enable[g] !== 1'bx) enable_changes[w][g]++;",
        "        end",
        "      end",
        "    last_enable = enable;",
        "    value_at_edge = group_value;",
        "  end",
        "",
        "  for (genvar g = 0; g < GATES; g++) begin : pulse",
        "    always @(posedge gated_clock[g])",
        "      for (int w = 0; w < WINDOWS; w++) if (window[w]) pulses[w][g]++;",
        "  end",
        "",
        "  always @(negedge berneray_tb.clk) begin",
        "    for (int w = 0; w < WINDOWS; w++)",
        "      if (edge_window[w])",
        "        for (int g = 0; g < GATES; g++) begin",
        "          if (group_value[g] === value_at_edge[g]) held[w][g]++;",
        "          if (data_sampled) data_changes[w][g] += $countones(group_data[g] ^ last_data[g]);",
        "        end",
        "    last_data = group_data;",
        "    data_sampled = 1;",
        "    edge_window = 0;",
    ]
    lines += window_update()
    lines += [
        "  end",
        "",
        "  final begin",
        "    for (int w = 0; w < WINDOWS; w++) begin",
        "      $display(\"PROBE_EDGES %0d %0d\", w, edges[w]);",
        "      for (int g = 0; g < GATES; g++)",
        "        $display(\"PROBE_GATE %0d %0d %0d %0d %0d %0d %0d %0d %0d\", w, g, open_edges[w][g], closed_edges[w][g],",
        "                 unknown_edges[w][g], pulses[w][g], enable_changes[w][g], held[w][g], data_changes[w][g]);",
        "    end",
        "    $display(\"PROBE_END\");",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def rtl_probe(groups, width):
    """Module beside the bench that counts, for each gate's registers in the RTL, the edges that change none."""
    signals = {}
    for _, flops in groups:
        for flop in flops:
            signal, bit = register_signal(flop)
            signals[signal] = max(signals.get(signal, 0), 0 if bit is None else bit + 1)
    names = {signal: f"signal_{index}" for index, signal in enumerate(signals)}
    lines = ["`timescale 1ns/1ps", "module gate_activity_rtl_probe;", f"  localparam int GATES = {len(groups)};",
             f"  localparam int WINDOWS = {len(WINDOWS)};", f"  wire [{width - 1}:0] group_value [GATES];"]
    lines += window_lines()
    lines += ["  longint unsigned held [WINDOWS][GATES] = '{default: '{default: 0}};",
              f"  logic [{width - 1}:0] value_at_edge [GATES];", ""]

    # RTL registers, flattened as synthesis numbers their bits
    for signal, bits in signals.items():
        declared = f"[{bits - 1}:0] " if bits else ""
        lines.append(f"  wire {declared}{names[signal]} = berneray_tb.dut.{signal};")
    for index, (_, flops) in enumerate(groups):
        parts = []
        for flop in reversed(flops):
            signal, bit = register_signal(flop)
            parts.append(names[signal] if bit is None else f"{names[signal]}[{bit}]")
        padding = f"{width - len(flops)}'b0, " if len(flops) < width else ""
        lines.append(f"  assign group_value[{index}] = {{{padding}{', '.join(parts)}}};")
    lines += [
        "",
        "  always @(posedge berneray_tb.clk) begin",
        "    edge_window = window;",
        "    for (int w = 0; w < WINDOWS; w++) if (window[w]) edges[w]++;",
        "    value_at_edge = group_value;",
        "  end",
        "",
        "  always @(negedge berneray_tb.clk) begin",
        "    for (int w = 0; w < WINDOWS; w++)",
        "      if (edge_window[w])",
        "        for (int g = 0; g < GATES; g++) if (group_value[g] === value_at_edge[g]) held[w][g]++;",
        "    edge_window = 0;",
    ]
    lines += window_update()
    lines += [
        "  end",
        "",
        "  final begin",
        "    for (int w = 0; w < WINDOWS; w++) begin",
        "      $display(\"PROBE_EDGES %0d %0d\", w, edges[w]);",
        "      for (int g = 0; g < GATES; g++) $display(\"PROBE_GROUP %0d %0d %0d\", w, g, held[w][g]);",
        "    end",
        "    $display(\"PROBE_END\");",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(simulator, files, tops, plusargs, folder, timeout_s):
    """Runs the bench with a probe; returns the log. No verdict, a failed bench or a time-out raises."""
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("+define+FUNCTIONAL\n" + "".join(f"{file}\n" for file in files))
    command = shlex.split(simulator) + ["-f", str(listing)]
    for top in tops:
        command += ["--top", top]
    command += plusargs
    (folder / "run.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s, cwd=folder)
    except subprocess.TimeoutExpired:
        raise simulation.CheckError(f"the run in {folder} did not end within {timeout_s} s")
    log = result.stdout + result.stderr
    (folder / "run.log").write_text(log)
    return log


def judge_log(log, folder, what):
    lines = log.splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        raise simulation.CheckError(f"the bench did not pass on the {what}; see {folder / 'run.log'}")
    if "PROBE_END" not in lines:
        raise simulation.CheckError(f"the {what} probe printed no counts; see {folder / 'run.log'}")


def parse_edges(log, what):
    edges = {int(window): int(count) for window, count in re.findall(r"^PROBE_EDGES (\d+) (\d+)$", log, re.M)}
    if sorted(edges) != list(range(len(WINDOWS))):
        raise simulation.CheckError(f"the {what} run gave edge counts for windows {sorted(edges)}")
    if any(count == 0 for count in edges.values()):
        raise simulation.CheckError(f"the {what} run has an empty window: {edges}")
    return edges


def parse_netlist_counts(log, count):
    table = {}
    for fields in re.findall(r"^PROBE_GATE ((?:\d+ ?){9})$", log, re.M):
        window, gate, *values = (int(field) for field in fields.split())
        table[window, gate] = dict(zip(("open", "closed", "unknown", "pulses", "changes", "held", "data"), values))
    missing = [(window, gate) for window in range(len(WINDOWS)) for gate in range(count) if (window, gate) not in table]
    if missing:
        raise simulation.CheckError(f"the netlist run gave no counts for {len(missing)} gate windows, such as {missing[0]}")
    return table


def parse_rtl_counts(log, count):
    table = {(int(window), int(gate)): int(held)
             for window, gate, held in re.findall(r"^PROBE_GROUP (\d+) (\d+) (\d+)$", log, re.M)}
    missing = [(window, gate) for window in range(len(WINDOWS)) for gate in range(count) if (window, gate) not in table]
    if missing:
        raise simulation.CheckError(f"the RTL run gave no counts for {len(missing)} gate windows, such as {missing[0]}")
    return table


def histogram(values, edges, label):
    lines = [f"{label:>14}  count"]
    for low, high in zip(edges, edges[1:]):
        number = sum(1 for value in values if low <= value < high)
        lines.append(f"{low:6.2f} to {high:4.2f}  {number:5d}  {'#' * round(60 * number / max(1, len(values)))}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gated synthesized netlist")
    parser.add_argument("--design", required=True, help="design description of the RTL and bench")
    parser.add_argument("--simulator", required=True, help="simulator command; files and tops are appended")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="10")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = simulation.need(args.netlist, "netlist").resolve()
    groups, other_gates = gate_groups(read_cells(netlist))
    width = max(len(flops) for _, flops in groups)

    # bench and RTL from the design description, paths from the project root
    root = Path.cwd().resolve()
    design = json.loads(simulation.need(args.design, "design description").read_text())
    bench = [simulation.need(root / path, "bench source").resolve() for path in design["bench"]["files"]]
    rtl = [simulation.need(root / path, "RTL source").resolve() for path in design["files"]]
    includes = [f"+incdir+{(root / path).resolve()}" for path in design["bench"].get("inc", [])]
    models = simulation.cell_models(folder / "models") + simulation.sram_models()
    simulation.check_models_cover(netlist, models)
    plusargs = [f"+test={args.test}", f"+period_ns={args.period_ns}"]

    # gate-level run
    netlist_folder = folder / "netlist"
    netlist_folder.mkdir(exist_ok=True)
    probe = netlist_folder / "gate_activity_probe.sv"
    probe.write_text(netlist_probe(groups, width))
    log = run(args.simulator, models + [netlist] + includes + bench + [probe],
              ["berneray_tb", "gate_activity_probe"], plusargs, netlist_folder, args.timeout)
    judge_log(log, netlist_folder, "netlist")
    netlist_edges = parse_edges(log, "netlist")
    counts = parse_netlist_counts(log, len(groups))

    # RTL run
    rtl_folder = folder / "rtl"
    rtl_folder.mkdir(exist_ok=True)
    probe = rtl_folder / "gate_activity_rtl_probe.sv"
    probe.write_text(rtl_probe(groups, width))
    log = run(args.simulator, models + rtl + includes + bench + [probe],
              ["berneray_tb", "gate_activity_rtl_probe"], plusargs, rtl_folder, args.timeout)
    judge_log(log, rtl_folder, "RTL")
    rtl_edges = parse_edges(log, "RTL")
    rtl_held = parse_rtl_counts(log, len(groups))

    failures = []
    if rtl_edges != netlist_edges:
        failures.append(f"edge counts differ between the netlist run {netlist_edges} and the RTL run {rtl_edges}")

    # per-gate table and raw counts; the checks skip the run window, whose first edges fall in reset
    header = ["gate", "bits", "unit", "registers"] + [f"idle_{window}" for window in WINDOWS] + ["rtl_hold_active"]
    rows = ["\t".join(header)]
    raw = ["\t".join(["gate", "window", "edges", "open", "closed", "unknown", "pulses", "enable_changes",
                      "held_netlist", "held_rtl", "data_changes"])]
    idle = {window: [] for window in WINDOWS}
    for gate_index, (gate, flops) in enumerate(groups):
        row = [gate, str(len(flops)), unit_of(flops), register_summary(flops)]
        for window_index, window in enumerate(WINDOWS):
            entry = counts[window_index, gate_index]
            edges = netlist_edges[window_index]
            held_rtl = rtl_held[window_index, gate_index]
            idle[window].append(entry["closed"] / edges)
            row.append(f"{entry['closed'] / edges:.4f}")
            raw.append("\t".join([gate, window, str(edges)] + [str(entry[key]) for key in
                                  ("open", "closed", "unknown", "pulses", "changes", "held")]
                                 + [str(held_rtl), str(entry["data"])]))
            if entry["open"] + entry["closed"] + entry["unknown"] != edges:
                failures.append(f"{gate} {window}: {entry['open']} + {entry['closed']} + {entry['unknown']} edges, not {edges}")
            if window == "run":
                continue
            if entry["unknown"]:
                failures.append(f"{gate} {window}: enable unknown at {entry['unknown']} edges")
            if entry["pulses"] != entry["open"]:
                failures.append(f"{gate} {window}: {entry['pulses']} gated clock pulses, {entry['open']} edges with the enable high")
            if entry["closed"] > held_rtl:
                failures.append(f"{gate} {window}: closed at {entry['closed']} edges, its RTL registers hold at only {held_rtl}")
            if entry["held"] != held_rtl:
                failures.append(f"{gate} {window}: registers hold at {entry['held']} edges in the netlist, {held_rtl} in the RTL")
        row.append(f"{rtl_held[1, gate_index] / netlist_edges[1]:.4f}")
        rows.append("\t".join(row))
    (folder / "gates.tsv").write_text("\n".join(rows) + "\n")
    (folder / "counts.tsv").write_text("\n".join(raw) + "\n")

    groups_file = folder / "registers.tsv"
    groups_file.write_text("gate\tregister\n" + "".join(f"{gate}\t{flop}\n" for gate, flops in groups for flop in flops))

    # summary
    bits = [len(flops) for _, flops in groups]
    total_bits = sum(bits)
    summary = [f"netlist {netlist} (sha256 {hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]})",
               f"test {args.test}, clk period {args.period_ns} ns",
               f"{len(groups)} clock gates of synthesis, {total_bits} register bits; not counted: {', '.join(other_gates) or 'none'}",
               "", "window    edges   mean idle (per gate)   idle weighted by bits   RTL hold share weighted by bits"]
    for window_index, window in enumerate(WINDOWS):
        weighted = sum(value * size for value, size in zip(idle[window], bits)) / total_bits
        held = sum(rtl_held[window_index, gate] * size for gate, size in enumerate(bits)) / total_bits / rtl_edges[window_index]
        summary.append(f"{window:8s} {netlist_edges[window_index]:7d}   {sum(idle[window]) / len(bits):.4f}"
                       f"                 {weighted:.4f}                  {held:.4f}")
    unknown_run = sum(counts[0, gate]["unknown"] for gate in range(len(groups)))
    summary.append(f"enables unknown at {unknown_run} gate edges of the run window, before the channels are released")
    summary += ["", "bits per gate"] + [f"{size:6d}  {bits.count(size):5d}  {'#' * round(60 * bits.count(size) / len(bits))}"
                                        for size in range(min(bits), max(bits) + 1)]
    summary += [""] + histogram(idle["active"], [index / 10 for index in range(10)] + [1.0001], "idle (active)")
    units = {}
    for (gate, flops), value in zip(groups, idle["active"]):
        entry = units.setdefault(unit_of(flops), [0, 0, 0.0])
        entry[0] += 1
        entry[1] += len(flops)
        entry[2] += value * len(flops)
    summary += ["", "unit                 gates   bits   idle (active, weighted by bits)"]
    summary += [f"{unit:20s} {gates:5d} {size:6d}   {weighted / size:.4f}" for unit, (gates, size, weighted) in sorted(units.items())]
    summary += [""] + [f"FAIL {failure}" for failure in failures[:40]]
    summary.append(f"gate activity: {'FAIL' if failures else 'PASS'}")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    simulation.main_guard("gate activity", main)
