#!/usr/bin/env python3
"""Distance from every logic cell of a placed or routed DEF to its nearest spare-cell group."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
LEFS = [PLATFORM_LEF / "sg13g2_stdcell.lef"]
BIN_WIDTH = 25.0
PERCENTILES = (50, 90, 99)
TURNED = ("W", "E", "FW", "FE")


class CheckError(Exception):
    pass


def read_lef(paths):
    """Class, size and whether it has an input pin, for each macro of the LEF files."""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = block.group(2)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+)", body, re.M)
            if not kind or not size:
                raise CheckError(f"{path}: macro {block.group(1)} has no CLASS or SIZE")
            masters[block.group(1)] = {
                "class": " ".join(kind.group(1).split()),
                "size": (float(size.group(1)), float(size.group(2))),
                "inputs": bool(re.search(r"^\s*DIRECTION INPUT", body, re.M)),
            }
    if not masters:
        raise CheckError("no macro found in the LEF files")
    return masters


def read_components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        raise CheckError(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in body.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component '{entry[:80]}'")
        components.append({
            "name": words[1], "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    if len(components) != int(body.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {body.group(1)}, {len(components)} read")
    return components


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def sort_cells(components, masters, prefix):
    """Spare groups by name, and the logic cells: core cells with an input that are no spare."""
    spare = re.compile(rf"^{re.escape(prefix)}(\d+)_")
    groups = {}
    logic = []
    unplaced = []
    for component in components:
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE":
            continue
        if component["x"] is None:
            unplaced.append(component["name"])
            continue
        found = spare.match(component["name"])
        if found:
            groups.setdefault(int(found.group(1)), []).append(centre(component, masters))
        elif master["inputs"]:
            logic.append((component["name"], *centre(component, masters)))
    if unplaced:
        raise CheckError(f"{len(unplaced)} core cells unplaced, such as {unplaced[0]}")
    places = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
              for group, cells in groups.items()}
    return places, {group: len(cells) for group, cells in groups.items()}, logic


def percentile(values, share):
    index = min(len(values) - 1, max(0, math.ceil(share / 100 * len(values)) - 1))
    return values[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's standard cells)")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance allowed (um)")
    parser.add_argument("--prefix", default="spare_", help="name prefix of spare cells, before the group number")
    parser.add_argument("--worst", type=int, default=5, help="farthest cells to list")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or LEFS)
        components = read_components(args.def_file)
        places, sizes, logic = sort_cells(components, masters, args.prefix)
        if not places:
            raise CheckError(f"no spare cell named {args.prefix}N_... in {args.def_file}")
        if not logic:
            raise CheckError(f"no logic cell in {args.def_file}")
    except CheckError as error:
        print(f"spare reach: FAIL, {error}")
        return 1

    print(f"spare reach: {len(places)} groups of {min(sizes.values())} to {max(sizes.values())} cells, "
          f"{sum(sizes.values())} spare cells, {len(logic)} logic cells in {args.def_file}")
    distances = []
    for name, x, y in logic:
        nearest = min(math.hypot(x - group_x, y - group_y) for group_x, group_y in places.values())
        distances.append((nearest, name, x, y))
    distances.sort()
    values = [entry[0] for entry in distances]

    print(f"{'distance (um)':>16} {'cells':>8}")
    bins = {}
    for value in values:
        bins[int(value // BIN_WIDTH)] = bins.get(int(value // BIN_WIDTH), 0) + 1
    for index in range(max(bins) + 1):
        print(f"{index * BIN_WIDTH:7.0f} to {(index + 1) * BIN_WIDTH:<5.0f} {bins.get(index, 0):8d}")
    print("  ".join(f"{share}th percentile {percentile(values, share):.1f} um" for share in PERCENTILES))
    for value, name, x, y in reversed(distances[-args.worst:]):
        print(f"  {value:7.1f} um  {name} at {x:.1f} {y:.1f}")

    worst = values[-1]
    over = sum(1 for value in values if value > args.reach)
    if over:
        print(f"spare reach: FAIL, worst {worst:.1f} um, {over} logic cells farther than {args.reach:g} um "
              f"from a spare group")
        return 1
    print(f"spare reach: PASS, worst {worst:.1f} um, within {args.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
