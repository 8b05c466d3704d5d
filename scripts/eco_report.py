#!/usr/bin/env python3
"""Writes the mapping record of a metal-only ECO as reStructuredText: each gate with its spare cell,
group, farthest load, routed output wire and coupling, the spares used and left in each group, and the
nets that were rerouted. Its output is committed as a generated file."""
import argparse
import collections
import json
import os
import re
import sys


def routed_lengths(path):
    """Routed wire length (um) of every net of a DEF, from its path segments."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nNETS "), text.index("END NETS")
    lengths = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        total = 0
        for path_text in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
            path_text = re.sub(r"RECT\s*\([^)]*\)", "", path_text)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path_text)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[match.group(1)] = total / units
    return lengths


def couplings(path):
    """Coupling capacitance (fF) of every net of a SPEF, 0 for a net without any. A writer may list a
    coupling capacitor under both its nets or under one of them, so each node pair counts once, from the
    first net that lists it, and then for the nets of both its nodes."""
    if not os.path.exists(path):
        sys.exit(f"eco_report: no parasitics at {path}")
    text = open(path).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    unit = re.search(r"^\*C_UNIT ([\d.]+) (\S+)", text, re.M)
    scale = float(unit.group(1)) * {"PF": 1000.0, "FF": 1.0}[unit.group(2).upper()]

    def net_of(node):
        key = node.lstrip("*").split(":")[0]
        return names.get(key, key).replace("\\", "")

    totals = {}
    listed_by = {}
    for block in text.split("*D_NET ")[1:]:
        owner = net_of(block.split()[0])
        totals.setdefault(owner, 0.0)
        if "*CAP" not in block:
            continue
        for line in block.split("*CAP")[1].split("*RES")[0].strip().splitlines():
            fields = line.split()
            if len(fields) != 4:
                continue
            pair = tuple(sorted(fields[1:3]))
            if listed_by.setdefault(pair, owner) != owner:
                continue
            for node in pair:
                net = net_of(node)
                totals[net] = totals.get(net, 0.0) + float(fields[3]) * scale
    return totals


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--start", required=True, help="the start DEF")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--changed", required=True, help="every rerouted net")
    parser.add_argument("--logic-changed", required=True, help="the nets that the logic changed")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--reroute", help="the held nets that the stage routed again for noise")
    parser.add_argument("--spef", help="sign-off's SPEF of the ECO's layout, for each output net's coupling")
    parser.add_argument("--coupling-spef", help="the coupling stage's SPEF of the same layout and corner; "
                        "by default the one that the stage writes beside the ECO's DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mapping = json.load(open(args.mapping))
    start = routed_lengths(args.start)
    final = routed_lengths(args.final)
    changed = open(args.changed).read().split()
    logic = set(open(args.logic_changed).read().split())
    missing = [net for net in changed if net not in final]
    if missing:
        sys.exit(f"eco_report: {len(missing)} rerouted nets missing from the final DEF, such as {missing[:3]}")

    # Sign-off's extraction grounds every coupling under its threshold, which leaves most new nets at 0,
    # so the coupling stage's own extraction of the same layout is given beside it.
    extractions = []
    if args.spef:
        stage_spef = args.coupling_spef or os.path.join(os.path.dirname(args.final), "coupling",
                                                        os.path.basename(args.spef))
        if not os.path.exists(stage_spef):
            sys.exit(f"eco_report: no coupling stage parasitics at {stage_spef}; run its coupling stage first "
                     "(make revc-coupling)")
        for spef in (args.spef, stage_spef):
            if os.path.exists(spef) and os.path.getmtime(spef) < os.path.getmtime(args.final):
                sys.exit(f"eco_report: {spef} is older than {args.final}, so it may be another layout's")
        extractions = [couplings(args.spef), couplings(stage_spef)]
        log = re.sub(r"\.spef$", ".log", args.spef)
        found = re.search(r"[Cc]oupling thresh\w* is ([\d.]+) fF", open(log).read()) if os.path.exists(log) else None
        threshold = f"{float(found.group(1)):g}" if found else None

    # each gate's output net is its own new net, apart from a flop's, which already drove its scan chain
    rows = []
    for gate in mapping["gates"]:
        net = args.net_prefix + gate["signal"]
        wire = final.get(net)
        row = [gate["signal"], gate["function"], gate["spare"], gate["master"].replace("sg13g2_", ""),
               gate["group"], f"{gate['farthest_load_um']:.0f}", f"{wire:.0f}" if wire is not None else "on its scan net"]
        for coupled in extractions:
            coupling = coupled.get(net.replace("\\", ""))
            row.append(f"{coupling:.1f}" if coupling is not None else "-")
        rows.append(row)

    used = collections.Counter()
    for gate in mapping["gates"]:
        used[(gate["group"], gate["master"])] += 1
    spares = collections.Counter()
    text = open(args.start).read()
    for match in re.finditer(r"- (spare_(\d+)_\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]):
        if "_tie_" not in match.group(1):
            spares[(int(match.group(2)), match.group(3))] += 1
    groups = sorted({group for group, _ in used})
    kinds = sorted({master for _, master in spares})
    group_rows = []
    for group in groups:
        row = [group]
        for kind in kinds:
            row.append(f"{used[(group, kind)]}/{spares[(group, kind)]}")
        group_rows.append(row)

    new_nets = [net for net in changed if net not in start]
    grown = [net for net in changed if net in start]
    added_wire = sum(final[net] for net in new_nets) + sum(final[net] - start[net] for net in grown)
    again = []
    if args.reroute:
        again = sorted(line.split()[0] for line in open(args.reroute) if line.split() and not line.startswith("#"))
    released = sorted(set(changed) - logic - set(again))
    with open(args.out, "w") as handle:
        handle.write(".. Generated by scripts/eco_report.py (make revc-report) from the ECO stage's mapping, DEFs "
                     "and parasitics; not edited by hand.\n\n")
        handle.write(f"{len(mapping['gates'])} gates on spare cells. Farthest load and output wire in um. "
                     "A flop's output joins the net that already carries it along its scan chain.\n\n")
        headers = ["signal", "function", "spare", "cell", "group", "farthest load", "output wire"]
        if args.spef:
            headers += ["coupling fF, sign-off", "coupling fF, coupling stage"]
            handle.write(f"Coupling of each output net in fF, from sign-off's SPEF (``{args.spef}``) "
                         f"and from the coupling stage's own extraction of the same layout "
                         f"(``{stage_spef}``), each coupling capacitor counted once for each of "
                         "its two nets.")
            if threshold:
                handle.write(f" Sign-off's extraction grounds every coupling under {threshold} fF, as its log "
                             "says, so it gives most new nets 0.0 fF.")
            handle.write(" The coupling stage's noise bound is judged on the coupling stage's extraction.\n\n")
        handle.write(table(headers, rows))
        handle.write("\n\nSpares used of those in each group that the mapping touched (used/placed):\n\n")
        handle.write(table(["group"] + [kind.replace("sg13g2_", "") for kind in kinds], group_rows))
        handle.write(f"\n\n{len(changed)} nets rerouted: {len(new_nets)} new, "
                     f"{len(grown) - len(released) - len(again)} release 1.2 nets whose pins changed, "
                     f"{len(again)} held nets routed again for noise "
                     f"({', '.join('``' + name + '``' for name in again) or 'none'}), and {len(released)} "
                     f"neighbours released next to violations that the router could not clear around held wiring "
                     f"({', '.join('``' + name + '``' for name in released) or 'none'}). "
                     f"Routed wire added: {added_wire:.0f} um.\n")
    print(f"eco_report: {len(rows)} gates, {len(changed)} nets rerouted, {added_wire:.0f} um of wire added")


if __name__ == "__main__":
    main()
