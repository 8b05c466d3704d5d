#!/usr/bin/env python3
"""Holds the placed Berneray-CIRC layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_1024x16_c2_bm_bist.lef"]

# pad sides from the architecture's table of pads and ports
PAD_SIDES = [
    (r"efm_data_\d|efm_valid_\d|wobble_\d|io(vdd|vss)_w\d", "west"),
    (r"host_\w+|io(vdd|vss)_e\d", "east"),
    (r"clk|rst_n|spi_\w+|irq|clk_io_out|(vdd|vss)_n\d", "north"),
    (r"scan_\w+|test_mode|(vdd|vss)_s\d", "south"),
]
PADS_PER_SIDE = {"west": 18, "east": 18, "north": 14, "south": 16}
SUPPLY_PAD = re.compile(r"u_pad_(io)?(vdd|vss)_")
CHAIN_BALANCE = 0.02
# the kit's TM2.bR: TopMetal2 lines wider than 5 um keep 5 um to a neighbour beside them for over 50 um
WIDE_TOP_METAL2 = 5.0
TOP_METAL2_SPACING = 5.0
TOP_METAL2_RUN = 50.0


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings, with braced lists over several lines."""
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|[^\n]+)$", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = value[1:-1].split()
        elif not value.startswith("["):
            values[name] = value.strip().strip('"')
    return values


def read_lef():
    masters = {}
    for name in LEFS:
        macro = None
        pin = None
        site = None
        for line in (PLATFORM / "lef" / name).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site:
                masters.setdefault("sites", {})[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"pins": {}, "class": None, "size": None}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                macro["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        raise SystemExit(f"check_floorplan: no {section} section")
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path, row_height):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / scale for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale,
                     y / scale + (count_y - 1) * step_y / scale + row_height))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[words[1]] = {"master": words[2], "status": status,
                                "x": float(x) / scale if x else None, "y": float(y) / scale if y else None,
                                "orient": orient}
    nets = {}
    routed_layers = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = set(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    supply = []
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (body.group(1).split(";") if body else []):
        name = re.search(r"- (\S+)", entry)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            # Special wires end at their points; only their width spreads across the path.
            half = float(width) / scale / 2
            x1, x2 = sorted((float(x1) / scale, float(x2 if x2 != "*" else x1) / scale))
            y1, y2 = sorted((float(y1) / scale, float(y2 if y2 != "*" else y1) / scale))
            across_x, across_y = (half, 0.0) if x1 == x2 else (0.0, half)
            supply.append((name.group(1) if name else "?", layer, float(width) / scale,
                           (x1 - across_x, y1 - across_y, x2 + across_x, y2 + across_y)))
    return {"die": die, "rows": rows, "components": components, "nets": nets, "routed": routed_layers,
            "supply": supply}


ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(master, orient):
    """The macro edge, after orientation, that holds all of its signal pins, or None if they are spread."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL" or not pin["rects"]:
            continue
        x0, y0, x1, y1 = pin["rects"][0]
        if y0 <= 0.5:
            edges.add("bottom")
        elif y1 >= height - 0.5:
            edges.add("top")
        elif x0 <= 0.5:
            edges.add("left")
        else:
            edges.add("right")
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flips = {
        "R0": {}, "MX": {"bottom": "top", "top": "bottom"}, "MY": {"left": "right", "right": "left"},
        "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    }
    turned = flips.get(ORIENTATIONS[orient])
    if turned is None:
        return "turned"
    edge = turned.get(edge, edge)
    return {"bottom": "south", "top": "north", "left": "west", "right": "east"}[edge]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(failures, floorplan, masters, settings, core, die):
    width, height = core[2] - core[0], core[3] - core[1]
    fixed_core = [float(value) for value in settings["core_area"]]
    fixed_die = [float(value) for value in settings["die_area"]]
    failures.check(all(abs(a - b) < 0.001 for a, b in zip(core, fixed_core)),
                   f"core {core} equal to the fixed outline {fixed_core}")
    failures.check(all(abs(a - b) < 0.001 for a, b in zip(die, fixed_die)),
                   f"die {die} equal to the fixed outline {fixed_die}")
    rows = floorplan["rows"]
    inside = all(core[0] - 0.01 <= r[0] and r[2] <= core[2] + 0.01 and core[1] - 0.01 <= r[1] and r[3] <= core[3] + 0.01
                 for r in rows)
    failures.check(bool(rows) and inside, f"{len(rows)} placement rows inside the core")
    # scan flops count as the flops they replaced, spare flops as themselves
    swapped_back = dict(zip(settings["scan_swaps"][1::2], settings["scan_swaps"][0::2]))
    area = 0.0
    spare_area = 0.0
    for name, component in floorplan["components"].items():
        master = component["master"]
        if not name.startswith(settings["spare_prefix"]):
            master = swapped_back.get(master, master)
        if masters[master]["class"].startswith(("CORE", "BLOCK")):
            area += masters[master]["size"][0] * masters[master]["size"][1]
            if name.startswith(settings["spare_prefix"]):
                spare_area += masters[master]["size"][0] * masters[master]["size"][1]
    most = float(settings["max_utilization"])
    utilization = area / (width * height)
    failures.check(utilization <= most,
                   f"starting utilization {utilization:.4f} (cells, spares and SRAMs {area:.0f} um2, of them spares "
                   f"{spare_area:.0f} um2, in a core of {width:.2f} x {height:.2f} um), at most {most}")
    failures.check(abs(width - height) <= 0.01 * width, f"core near square: {width:.2f} x {height:.2f} um")
    return core


def check_macros(failures, placed, masters, core, settings):
    halo = float(settings["macro_halo"])
    middle = (core[1] + core[3]) / 2
    sram_master = settings["sram_master"]
    srams = {name: part for name, part in placed["components"].items() if part["master"] == sram_master}
    failures.check(len(srams) == 8, f"{len(srams)} SRAMs placed, 8 expected")
    boxes = {}
    for name, sram in sorted(srams.items()):
        match = re.search(r"u_deinterleave_(\d)\.u_sram_([ab])\.", name)
        channel = int(match.group(1)) if match else -1
        row = "north" if channel in (0, 1) else "south"
        box = placed_box(sram, masters)
        boxes[name] = box
        inside = (core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01
                  and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01)
        on_edge = abs(box[3] - core[3]) < 1.0 if row == "north" else abs(box[1] - core[1]) < 1.0
        failures.check(sram["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({sram['status']})")
        failures.check(inside and on_edge, f"{name} inside the core on its {row} edge")
        failures.check((box[1] > middle) == (row == "north"), f"{name} in the {row} row for channel {channel}")
        facing = pin_edge(masters[sram_master], sram["orient"])
        wanted = "south" if row == "north" else "north"
        failures.check(facing == wanted, f"{name} orientation {ORIENTATIONS[sram['orient']]}: pins face {facing}, "
                                         f"the central band is to the {wanted}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            failures.check(not overlap(boxes[first], boxes[second]), f"{first} clear of {second}")
    intruders = []
    for name, part in placed["components"].items():
        master = masters.get(part["master"])
        if master is None or not master["class"].startswith("CORE") or part["x"] is None:
            continue
        box = placed_box(part, masters)
        for sram, sram_box in boxes.items():
            keep_out = (sram_box[0] - halo, sram_box[1] - halo, sram_box[2] + halo, sram_box[3] + halo)
            if overlap(box, keep_out):
                intruders.append(name)
                break
    failures.check(not intruders, f"{len(intruders)} cells inside the {halo:g} um SRAM halos"
                   + (f", such as {intruders[0]}" if intruders else ""))


def check_pads(failures, placed, masters):
    die = placed["die"]
    pads = {name: part for name, part in placed["components"].items() if name.startswith("u_pad_")}
    counts = {side: 0 for side in PADS_PER_SIDE}
    by_side = {side: [] for side in PADS_PER_SIDE}
    for name, pad in sorted(pads.items()):
        box = placed_box(pad, masters)
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        wanted = next((where for pattern, where in PAD_SIDES if re.fullmatch(pattern, name[len("u_pad_"):])), None)
        failures.check(side == wanted, f"{name} on the {side} edge, {wanted} wanted")
        counts[side] += 1
        by_side[side].append((name, box))
    for side, count in PADS_PER_SIDE.items():
        failures.check(counts[side] == count, f"{counts[side]} pads on the {side} edge, {count} wanted")

    corners = [part for part in placed["components"].values() if part["master"] == "sg13g2_Corner"]
    failures.check(len(corners) == 4, f"{len(corners)} corner cells")
    bonds = [name for name, part in placed["components"].items() if part["master"] == "bondpad_70x70"]
    failures.check(len(bonds) == len(pads), f"{len(bonds)} bond pads for {len(pads)} pads")

    # Each supply pad has filler on both sides, and every edge is closed from corner to corner.
    fillers = [placed_box(part, masters) for part in placed["components"].values()
               if part["master"].startswith("sg13g2_Filler")]
    for side, entries in by_side.items():
        along = 0 if side in ("north", "south") else 1
        cells = sorted([box for _, box in entries] + [box for box in fillers if side_of(box, die) == side],
                       key=lambda box: box[along])
        covered = sum(box[along + 2] - box[along] for box in cells)
        span = cells[-1][along + 2] - cells[0][along] if cells else 0
        failures.check(cells and abs(covered - span) < 0.01,
                       f"{side} pad row closed: {covered:.1f} um of cells over {span:.1f} um")
        for name, box in entries:
            if not SUPPLY_PAD.match(name):
                continue
            before = any(abs(other[along + 2] - box[along]) < 0.01 for other in fillers if side_of(other, die) == side)
            after = any(abs(other[along] - box[along + 2]) < 0.01 for other in fillers if side_of(other, die) == side)
            failures.check(before and after, f"{name} has I/O filler on both sides")


def side_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def source_of(pin, placed, masters, net_of, drivers):
    """The pin that drives this pin's net, traced back through the buffers and inverter pairs of repair."""
    inverted = False
    for _ in range(64):
        net = net_of.get(pin)
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return ("net", net)
        if driver[0] not in placed["components"]:
            return driver
        master = placed["components"][driver[0]]["master"]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            pin = (driver[0], "A")
        elif re.match(r"sg13g2_inv_", master):
            inverted = not inverted
            pin = (driver[0], "A")
        else:
            return driver if not inverted else ("inverted", driver)
    return None


def check_chains(failures, placed, masters, chains_path, settings):
    text = Path(chains_path).read_text().splitlines()
    chains = []
    for line in text:
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
    count = int(settings["scan_chain_count"])
    failures.check(len(chains) == count, f"{len(chains)} scan chains, {count} wanted")
    if not chains:
        return
    lengths = [len(chain) for chain in chains]
    mean = sum(lengths) / len(lengths)
    failures.check(max(lengths) - min(lengths) <= max(1, CHAIN_BALANCE * mean),
                   f"chain lengths {lengths} within {CHAIN_BALANCE:.0%} of each other")
    scan_masters = set(settings["scan_swaps"][1::2])
    flops = {name for name, part in placed["components"].items() if part["master"] in scan_masters}
    listed = [name for chain in chains for name in chain]
    failures.check(set(listed) == flops and len(listed) == len(flops),
                   f"{len(listed)} chain places for {len(flops)} scan flops, each once")
    for index, chain in enumerate(chains):
        failures.check(not chain[-1].endswith(".u_first_stage"),
                       f"chain {index} ends on {chain[-1]}, no synchronizer's first stage")

    # stitching as the netlist has it, through repair buffers
    net_of = {}
    drivers = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            master = masters.get(placed["components"].get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    source = lambda pin: source_of(pin, placed, masters, net_of, drivers)
    enable = ("u_pad_scan_en", "p2c")
    for index, chain in enumerate(chains):
        previous = ("u_core.u_scan_in_gate_%d.u_cell" % index, "X")
        broken = []
        for name in chain:
            if source((name, "SCD")) != previous:
                broken.append(name)
            if source((name, "SCE")) != enable:
                broken.append(name + "/SCE")
            previous = (name, "Q")
        if source(("u_core.u_scan_out_gate_%d.u_cell" % index, "A")) != previous:
            broken.append("scan_out gate")
        failures.check(not broken, f"chain {index} stitched from scan_in[{index}] to scan_out[{index}]"
                       + (f", broken at {broken[:3]}" if broken else ""))


def check_layers(failures, placed, settings):
    numbers = {f"Metal{n}": n for n in range(1, 6)}
    low, high = settings["signal_layers"].split("-")
    failures.check(low in numbers and high in numbers,
                   f"signal routing layers {settings['signal_layers']} within Metal1 to Metal5")
    failures.check(settings.get("max_signal_layer") == "Metal5", "top signal layer Metal5")
    above = sorted(net for net, layers in placed["routed"].items() if layers - set(numbers))
    failures.check(not above, f"{len(above)} signal nets routed above Metal5")


def check_top_metal2(failures, placed):
    shapes = [shape for shape in placed["supply"] if shape[1] == "TopMetal2"]
    wide = [shape for shape in shapes if shape[2] > WIDE_TOP_METAL2]
    close = []
    shorts = []
    for first in wide:
        for second in shapes:
            if first is second:
                continue
            a, b = first[3], second[3]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                if first[0] != second[0]:
                    shorts.append((first[0], second[0]))
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if (0 <= gap_y < TOP_METAL2_SPACING - 1e-6 and run_x > TOP_METAL2_RUN) or \
                    (0 <= gap_x < TOP_METAL2_SPACING - 1e-6 and run_y > TOP_METAL2_RUN):
                close.append((first[0], second[0], round(max(gap_x, gap_y), 3)))
    failures.check(bool(wide), f"{len(wide)} TopMetal2 supply lines wider than {WIDE_TOP_METAL2:g} um found")
    failures.check(not close, f"{len(close)} wide TopMetal2 lines closer than {TOP_METAL2_SPACING:g} um to a "
                   f"neighbour over {TOP_METAL2_RUN:g} um" + (f", such as {close[0]}" if close else ""))
    failures.check(not shorts, f"{len(shorts)} TopMetal2 supply shorts" + (f", such as {shorts[0]}" if shorts else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--chains", required=True, help="scan chains written by the stitch")
    parser.add_argument("--core", required=True, help="core and die boxes written by the floorplan")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    args = parser.parse_args()

    masters = read_lef()
    settings = read_settings(args.settings)
    row_height = masters["sites"][settings["core_site"]][1]
    floorplan = read_def(args.floorplan, row_height)
    placed = read_def(args.placed, row_height)
    failures = Failures()
    boxes = {line.split()[0]: [float(value) for value in line.split()[1:5]]
             for line in Path(args.core).read_text().splitlines() if line.strip()}
    core = boxes["core"]
    failures.check(boxes["die"] == placed["die"], f"die {placed['die']} as the floorplan drew it")
    check_utilization(failures, floorplan, masters, settings, core, boxes["die"])
    check_macros(failures, placed, masters, core, settings)
    check_pads(failures, placed, masters)
    check_chains(failures, placed, masters, args.chains, settings)
    check_layers(failures, placed, settings)
    check_top_metal2(failures, placed)
    if failures.items:
        print(f"FLOORPLAN CHECK FAILED: {len(failures.items)} failures")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
