#!/usr/bin/env python3
"""Starting utilization of the floorplan, and clock insertion delay and skew per clock, corner and mode
on the routed layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TCL = Path(__file__).resolve().parent / "signoff_clocks.tcl"
CORNERS = ["slow", "typ", "fast"]
# mbist times the same clock network as func, so it is not run again
MODES = ["func", "shift"]
# clocks that drive a port and no register
PORT_CLOCKS = {"clk_io_out"}


class CannotRun(Exception):
    pass


def layout_session(layout, folder, name, environment, timeout_s=900):
    env = dict(os.environ, **environment)
    command = shlex.split(layout) + [str(TCL)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: the layout session did not end within {timeout_s} s")
    log = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(log)
    if result.returncode != 0:
        raise CannotRun(f"{name}: the layout session exited with {result.returncode}; see {folder / name}.log")
    return log


def slew_limits(constraints):
    """SDC lines that limit the slew on clock paths."""
    found = []
    for sdc in sorted(Path(constraints).glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if re.search(r"^\s*set_max_transition\b.*-clock_path", line):
                found.append(f"{sdc}:{number}")
    return found


def parse_latency(log):
    """{clock: {edge: (min, max, spread)}} from the latency report."""
    clocks = {}
    report = section(log, "CLOCKS LATENCY", "CLOCKS SKEW setup")
    for block in re.split(r"^Clock ", report, flags=re.M)[1:]:
        name = block.split()[0]
        if name in clocks:
            break
        clocks[name] = {}
        for edge, body in re.findall(r"^(rise -> rise|fall -> fall)\n(.*?)(?=^rise|^fall|\Z)", block, re.M | re.S):
            latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", body, re.M)
            spread = re.search(r"^\s*(-?[\d.]+) skew$", body, re.M)
            if not latency or not spread:
                raise CannotRun(f"unreadable latency report of clock {name} ({edge})")
            clocks[name][edge.split()[0]] = (float(latency.group(1)), float(latency.group(2)), float(spread.group(1)))
    return clocks


def section(log, start, end):
    if start not in log or end not in log:
        raise CannotRun(f"no report between '{start}' and '{end}'")
    return log.split(start, 1)[1].split(end, 1)[0]


def parse_skew(log, check):
    """{clock: skew} from the timer's setup or hold skew report; None where it found no path."""
    report = section(log, f"CLOCKS SKEW {check}", "CLOCKS SKEW hold" if check == "setup" else "CLOCKS END")
    skews = {}
    for block in re.split(r"^Clock ", report, flags=re.M)[1:]:
        name = block.split()[0]
        value = re.search(r"^\s*(-?[\d.]+) " + check + r" skew$", block, re.M)
        if value:
            skews[name] = float(value.group(1))
        elif "No launch/capture paths found" in block:
            skews[name] = None
        else:
            raise CannotRun(f"unreadable {check} skew of clock {name}")
    return skews


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    limits = slew_limits(args.constraints)
    if limits:
        failures.append(f"{', '.join(limits)} limits the slew on clock paths, which this script does not measure")
    else:
        print(f"clock slew: no SDC in {args.constraints} sets set_max_transition -clock_path, so no clock-pin "
              f"slew limit is measured here")

    for path in (args.floorplan, args.routed):
        if not Path(path).is_file():
            raise CannotRun(f"no database {path}")

    log = layout_session(args.layout, folder, "utilization", {"CLOCKS_ACTION": "utilization", "CLOCKS_DB": args.floorplan})
    found = re.search(r"^CLOCKS UTILIZATION (\d+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", log, re.M)
    if not found:
        raise CannotRun("the utilization session printed no result")
    cells, area, width, height, most = int(found.group(1)), *map(float, found.groups()[1:])
    utilization = 100 * area / (width * height)
    print(f"starting utilization: {utilization:.2f}% ({cells} cells, spares and SRAMs, {area:.0f} um2, "
          f"core {width:.2f} x {height:.2f} um), at most {100 * most:g}% in the fixed outline")
    if utilization > 100 * most:
        failures.append(f"starting utilization {utilization:.2f}%, over the {100 * most:g}% of the fixed outline")

    spef = folder / "routed.spef"
    log = layout_session(args.layout, folder, "extract", {"CLOCKS_ACTION": "extract", "CLOCKS_DB": args.routed,
                                                          "CLOCKS_CORNER": "typ", "CLOCKS_SPEF": str(spef)})
    if "CLOCKS EXTRACTED" not in log or not spef.is_file():
        raise CannotRun("the extraction wrote no SPEF")

    print(f"{'corner':6} {'mode':6} {'clock':10} {'edge':5} {'insertion min':>13} {'max':>7} {'spread':>7} "
          f"{'setup skew':>10} {'hold skew':>9}")
    for corner in CORNERS:
        for mode in MODES:
            name = f"{corner}_{mode}"
            log = layout_session(args.layout, folder, name, {
                "CLOCKS_ACTION": "latency", "CLOCKS_DB": args.routed, "CLOCKS_CORNER": corner,
                "CLOCKS_SPEF": str(spef), "CLOCKS_MODE": mode})
            if "CLOCKS END" not in log:
                raise CannotRun(f"{name}: the session printed no report end")
            latency = parse_latency(log)
            setup, hold = parse_skew(log, "setup"), parse_skew(log, "hold")
            if not latency:
                raise CannotRun(f"{name}: no clock in the latency report")
            for clock, edges in latency.items():
                if clock in PORT_CLOCKS and not edges:
                    print(f"{corner:6} {mode:6} {clock:10} drives a port and no register")
                    continue
                if "rise" not in edges:
                    failures.append(f"{name}: clock {clock} reaches no register on its rising edge")
                    continue
                if clock not in setup or clock not in hold:
                    failures.append(f"{name}: no skew reported for clock {clock}")
                    continue
                skews = " ".join("no path".rjust(width) if value is None else f"{value:{width}.3f}"
                                 for value, width in ((setup[clock], 10), (hold[clock], 9)))
                for edge, (early, late, spread) in edges.items():
                    print(f"{corner:6} {mode:6} {clock:10} {edge:5} {early:13.3f} {late:7.3f} {spread:7.3f} {skews}")
                if edges["rise"][1] <= 0.0:
                    failures.append(f"{name}: clock {clock} has no insertion delay, so no tree was built or propagated")
    print("insertion delay and spread are the earliest and latest arrival at register clock pins (ns); skew is "
          "the timer's largest between registers joined by a path, with uncertainty and CRPR; parasitics from "
          "one nominal extraction at every corner")

    for line in failures:
        print(f"FAIL {line}")
    print(f"clocks: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(run())
    except CannotRun as error:
        print(f"FAIL {error}")
        print("clocks: FAIL")
        sys.exit(1)
