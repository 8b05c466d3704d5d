#!/usr/bin/env python3
"""Crosstalk delay bound: sign-off's parasitics with the coupling capacitance scaled per side."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def settings_factor(settings, name):
    match = re.search(rf"^set {name} ([0-9.+-]+)\s*$", settings, re.M)
    if not match:
        raise SystemExit(f"crosstalk delay: FAIL, no {name} in the layout settings")
    return float(match.group(1))


def run_timing(args, mode, side, factors, out):
    corner = CORNERS[side]
    facts = out / f"{mode}_{side}_{factors[0]:g}_{factors[1]:g}.tsv"
    log = facts.with_suffix(".log")
    env = dict(os.environ, CROSSTALK_MODE=mode, CROSSTALK_CORNER=corner, CROSSTALK_SIDE=side,
               CROSSTALK_FACTORS=f"{factors[0]} {factors[1]}", CROSSTALK_OUT=str(facts),
               CROSSTALK_DATABASE=args.database, CROSSTALK_SPEF=str(Path(args.parasitics) / f"{corner}.spef"))
    env.setdefault("FLOW_BUILD", "build/flow")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.layout) + ["flow/crosstalk_timing.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not facts.exists():
        tail = log.read_text().splitlines()[-10:]
        raise RuntimeError(f"timing of {mode} {side} with factors {factors} stopped ({status}):\n" + "\n".join(tail))
    worst = None
    paths = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst = float(fields[6])
        elif fields[0] == "path":
            paths.append({"rank": int(fields[1]), "slack": float(fields[2]), "start": fields[3],
                          "end": fields[4], "nets": []})
        elif fields[0] == "net":
            paths[int(fields[1]) - 1]["nets"].append(fields[2])
            paths[int(fields[1]) - 1].setdefault("data", []).extend(fields[2:3] if fields[3] == "data" else [])
        else:
            raise RuntimeError(f"{facts}: unread line {line!r}")
    if worst is None or not paths:
        raise RuntimeError(f"{facts}: no worst slack or no paths")
    return worst, paths


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_couplings(spef_path, wanted):
    """Total, coupling and largest neighbours of the wanted nets, in fF."""
    name_map = {}
    pin_net = {}
    sections = {}
    scale = None
    net = None
    in_cap = in_conn = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(name_map.get(fields[1], fields[1]))
                sections[net] = {"total": float(fields[2]), "couplings": []}
                in_cap = in_conn = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP"):
                in_cap, in_conn = True, False
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = in_conn = False
            elif in_conn and (line.startswith("*I ") or line.startswith("*P ")):
                pin_net[line.split()[1]] = net
            elif in_cap:
                fields = line.split()
                if len(fields) == 4:
                    sections[net]["couplings"].append((fields[1], fields[2], float(fields[3])))
            elif line.startswith("*") and not in_cap and net is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1]
    if scale is None:
        raise RuntimeError(f"{spef_path}: no *C_UNIT")

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        head = node.split(":")[0]
        return plain(name_map.get(head, head))

    result = {}
    for name in wanted:
        section = sections.get(name)
        if section is None:
            result[name] = None
            continue
        neighbours = {}
        for first, second, value in section["couplings"]:
            other = owner(second) if owner(first) == name else owner(first)
            neighbours[other] = neighbours.get(other, 0.0) + value * scale
        coupling = sum(neighbours.values())
        ranked = sorted(neighbours.items(), key=lambda item: -item[1])
        result[name] = {"total": section["total"] * scale, "coupling": coupling, "neighbours": ranked[:3]}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command that runs a layout-tool Tcl script")
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's SPEF files")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--sides", default="setup hold")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tolerance", type=float, default=0.010,
                        help="ns that the unscaled timing here may differ from sign-off's")
    args = parser.parse_args()
    began = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = Path(args.settings).read_text()
    bound = (settings_factor(settings, "crosstalk_late_factor"), settings_factor(settings, "crosstalk_early_factor"))
    modes = args.modes.split()
    sides = args.sides.split()
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"crosstalk delay: FAIL, sign-off's report unread: {error}")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in modes:
            for side in sides:
                for factors in ((1.0, 1.0), bound):
                    jobs[(mode, side, factors)] = pool.submit(run_timing, args, mode, side, factors, out)
        results = {}
        failures = []
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except RuntimeError as error:
                failures.append(str(error))
    if failures:
        print("\n".join(failures))
        raise SystemExit("crosstalk delay: FAIL, a timing run stopped")

    rows = []
    faults = []
    for mode in modes:
        for side in sides:
            corner = CORNERS[side]
            figure = f"{side}_slack_{mode}_{corner}_ns"
            if figure not in figures:
                faults.append(f"sign-off's report has no {figure}")
                continue
            signoff = figures[figure]
            nominal = results[(mode, side, (1.0, 1.0))][0]
            scaled = results[(mode, side, bound)][0]
            if abs(nominal - signoff) > args.tolerance:
                faults.append(f"{mode} {side}: {nominal:.4f} ns here without scaling against sign-off's {signoff:.4f} ns")
            # The change that coupling makes here is laid on sign-off's own figure too, and the worse of
            # the two must meet.
            change = scaled - nominal
            judged = min(scaled, signoff + change)
            if judged < 0:
                faults.append(f"{mode} {side} at {corner}: {judged:.4f} ns under the bound")
            rows.append((mode, side, corner, signoff, nominal, scaled, change, judged))

    wanted = {}
    for mode in modes:
        for side in sides:
            for path in results[(mode, side, bound)][1]:
                wanted.setdefault(CORNERS[side], set()).update(path["nets"])
    couplings = {corner: read_couplings(Path(args.parasitics) / f"{corner}.spef", nets)
                 for corner, nets in wanted.items()}

    lines = [f"Crosstalk delay bound: coupling capacitance x{bound[0]:g} on late edges, x{bound[1]:g} on early edges",
             f"database {args.database}, parasitics {args.parasitics}", "",
             "slacks in ns: sign-off's, here without scaling, here under the bound, the change, and the worse",
             "of the bound here and sign-off's slack with the change",
             f"{'mode':6} {'check':6} {'corner':16} {'sign-off':>9} {'here x1':>9} {'bound':>9} {'change':>8} {'judged':>8}"]
    for mode, side, corner, signoff, nominal, scaled, change, judged in rows:
        lines.append(f"{mode:6} {side:6} {corner:16} {signoff:9.4f} {nominal:9.4f} {scaled:9.4f} {change:8.4f}"
                     f" {judged:8.4f}")
    for mode in modes:
        for side in sides:
            corner = CORNERS[side]
            lines += ["", f"{mode} {side} at {corner}, ten worst ends under the bound, nets with the most coupling"]
            for path in results[(mode, side, bound)][1]:
                lines.append(f"  {path['rank']:2d} {path['slack']:8.4f} ns {path['start']} -> {path['end']}")
                found = [(net, couplings[corner][net]) for net in path["nets"]]
                missing = [net for net, value in found if value is None]
                ranked = sorted([item for item in found if item[1] is not None], key=lambda item: -item[1]["coupling"])
                for net, value in ranked[:3]:
                    neighbour = ", ".join(f"{other} {cap:.2f}" for other, cap in value["neighbours"][:2])
                    lines.append(f"       {net}: coupling {value['coupling']:.2f} of {value['total']:.2f} fF"
                                 f" (largest: {neighbour})")
                if missing:
                    lines.append(f"       not in the parasitics: {' '.join(missing)}")
    verdict = "PASS" if not faults else "FAIL"
    lines += [""] + [f"fault: {fault}" for fault in faults]
    worst_setup = min((row[7] for row in rows if row[1] == "setup"), default=None)
    worst_hold = min((row[7] for row in rows if row[1] == "hold"), default=None)
    summary = ", ".join(f"worst {side} {value:.4f} ns" for side, value in (("setup", worst_setup), ("hold", worst_hold))
                        if value is not None)
    lines.append(f"crosstalk delay: {verdict}, {summary} under the bound, {len(faults)} faults, "
                 f"{time.time() - began:.0f} s")
    (out / "crosstalk_delay.txt").write_text("\n".join(lines) + "\n")
    table = {"factors": bound, "faults": faults,
             "rows": [dict(zip(("mode", "side", "corner", "signoff", "nominal", "bound", "change", "judged"), row))
                      for row in rows],
             "paths": {f"{mode} {side}": results[(mode, side, bound)][1] for mode in modes for side in sides}}
    (out / "crosstalk_delay.json").write_text(json.dumps(table, indent=1) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
