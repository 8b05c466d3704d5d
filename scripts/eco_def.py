#!/usr/bin/env python3
"""DEF steps of a metal-only ECO: the connection edits, the scratch DEF that holds every other net's
wiring, and the splice of the rerouted nets back into the edited DEF.

  edit    START.def MAPPING.json -> EDITED.def and the list of changed nets
  hold    EDITED.def CHANGED.txt -> SCRATCH.def, where every unchanged net is special wiring, so the
          router sees its shapes as fixed and routes only the changed nets
  splice  EDITED.def ROUTED_SCRATCH.def CHANGED.txt -> FINAL.def, the changed nets' wiring from the
          routed scratch and every other net's wiring as the start DEF has it
"""
import argparse
import json
import re
import sys


def sections(text):
    """(head, nets header, net entries, tail) of a DEF's NETS section."""
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS")
    header_end = text.index(";", start) + 1
    body = text[header_end:end]
    entries = [entry + ";" for entry in body.split(";")[:-1]]
    return text[:start], text[start:header_end], entries, text[end:]


def net_name(entry):
    match = re.search(r"-\s+(\S+)", entry)
    if not match:
        raise ValueError(f"unreadable net entry: {entry[:80]}")
    return match.group(1)


def terminals(entry):
    head = entry.split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def use_of(entry):
    match = re.search(r"\+ USE (\S+)", entry)
    return match.group(1) if match else "SIGNAL"


def write_entry(name, pins, use):
    text = f"    - {name}"
    for instance, pin in pins:
        text += f" ( {instance} {pin} )"
    return text + f" + USE {use} ;"


def edit(args):
    text = open(args.start).read()
    mapping = json.load(open(args.mapping))
    head, header, entries, tail = sections(text)
    order = [net_name(entry) for entry in entries]
    by_name = dict(zip(order, entries))
    pins = {name: terminals(entry) for name, entry in by_name.items()}
    where = {terminal: name for name, terminal_list in pins.items() for terminal in terminal_list}
    prefix = args.net_prefix
    # a spare whose output already drives a net (a flop's Q on its scan chain) keeps that net, and the
    # new loads join it
    alias = {}
    for gate in mapping["gates"]:
        output = mapping["forms"][gate["signal"]][2]
        net = where.get((gate["spare"], output))
        if net is not None:
            alias[gate["signal"]] = net
    new_net = lambda signal: alias.get(signal, prefix + signal)

    changed = set()

    def move(terminal, target):
        old = where.get(terminal)
        if old is not None:
            pins[old] = [pin for pin in pins[old] if pin != terminal]
            changed.add(old)
        pins.setdefault(target, []).append(terminal)
        where[terminal] = target
        changed.add(target)

    # release 1.2 nets named by the gates must stay as they are until every name is read
    resolved = {}
    for signal, inputs in mapping["inputs"].items():
        resolved[signal] = [new_net(name) if name in mapping["inputs"] else name for name in inputs]
    for name in {n for inputs in resolved.values() for n in inputs}:
        if name not in pins and name not in {new_net(signal) for signal in mapping["inputs"]}:
            sys.exit(f"eco_def: net {name} is not in the start DEF")

    for gate in mapping["gates"]:
        signal, spare = gate["signal"], gate["spare"]
        master, pin_map, output = mapping["forms"][signal]
        for index, names in pin_map.items():
            for pin in names:
                move((spare, pin), resolved[signal][int(index)])
        if signal not in alias:
            move((spare, output), new_net(signal))
        else:
            changed.add(alias[signal])
    for pin, signal in mapping["connections"]:
        instance, _, pin_name = pin.rpartition("/")
        if (instance, pin_name) not in where:
            sys.exit(f"eco_def: pin {pin} is on no net")
        move((instance, pin_name), new_net(signal))

    new_names = sorted(name for name in pins if name not in by_name)
    out_entries = []
    for name in order + new_names:
        if name in changed:
            use = use_of(by_name[name]) if name in by_name else "SIGNAL"
            out_entries.append("\n" + write_entry(name, pins[name], use))
        else:
            out_entries.append(by_name[name])
    header = re.sub(r"NETS \d+", f"NETS {len(order) + len(new_names)}", header)
    with open(args.out, "w") as handle:
        handle.write(head + header + "".join(out_entries) + "\n" + tail)
    with open(args.changed, "w") as handle:
        for name in sorted(changed):
            handle.write(name + "\n")
    print(f"eco_def: {len(changed)} changed nets, {len(new_names)} of them new")


def layer_widths(lef):
    widths, layer, routing = {}, None, False
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words[:1] == ["WIDTH"] and layer and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def shapes(entry, widths, units):
    """Rectangles and vias of a net's regular wiring, as special wiring would draw them."""
    rects, vias = [], []
    match = re.search(r"\+ ROUTED(.*)", entry, re.S)
    if not match:
        return rects, vias
    wiring = match.group(1).rstrip().rstrip(";")
    for path in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise ValueError(f"unknown layer {layer}")
        half = round(widths[layer] * units / 2)
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "TAPER":
                position += 1
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                point = (x, y, extension)
                if last is not None:
                    (x1, y1, e1), (x2, y2, e2) = last, point
                    if y1 == y2:
                        left, right = (x1, e1), (x2, e2)
                        if x2 < x1:
                            left, right = right, left
                        rects.append((layer, left[0] - left[1], y1 - half, right[0] + right[1], y1 + half))
                    elif x1 == x2:
                        low, high = (y1, e1), (y2, e2)
                        if y2 < y1:
                            low, high = high, low
                        rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                    else:
                        raise ValueError(f"diagonal segment in {net_name(entry)}")
                last = point
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                position = close + 1
            else:
                vias.append((layer, token, last[0], last[1]))
                position += 1
    return rects, vias


def hold(args):
    text = open(args.edited).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.lef)
    changed = set(open(args.changed).read().split())
    head, header, entries, tail = sections(text)
    kept, held = [], []
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            kept.append(entry)
            continue
        rects, vias = shapes(entry, widths, units)
        special = f"\n    - {name}"
        for instance, pin in terminals(entry):
            special += f" ( {instance} {pin} )"
        for layer, x1, y1, x2, y2 in rects:
            # a special rectangle needs one even side, so an odd-by-odd patch is drawn as two that overlap
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                parts = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
            else:
                parts = [(x1, y1, x2, y2)]
            for left, bottom, right, top in parts:
                special += f"\n      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )"
        first = True
        for layer, via, x, y in vias:
            special += f"\n      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}"
            first = False
        special += f"\n      + USE {use_of(entry)} ;"
        held.append(special)
    special_start = head.index("\nSPECIALNETS ") + 1
    special_end = head.index("END SPECIALNETS")
    count = int(re.match(r"SPECIALNETS (\d+)", head[special_start:]).group(1))
    special_header_end = head.index(";", special_start) + 1
    head = (head[:special_start] + f"SPECIALNETS {count + len(held)} ;" + head[special_header_end:special_end]
            + "".join(held) + "\n" + head[special_end:])
    header = re.sub(r"NETS \d+", f"NETS {len(kept)}", header)
    with open(args.out, "w") as handle:
        handle.write(head + header + "".join(kept) + "\n" + tail)
    print(f"eco_def: {len(held)} nets held as special wiring, {len(kept)} left to the router")


def splice(args):
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    changed = set(open(args.changed).read().split())
    _, _, routed_entries, _ = sections(routed)
    new_wiring = {}
    for entry in routed_entries:
        name = net_name(entry)
        if name in changed:
            new_wiring[name] = entry
    head, header, entries, tail = sections(edited)
    out, missing = [], []
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            if name not in new_wiring:
                missing.append(name)
                out.append(entry)
                continue
            if sorted(terminals(new_wiring[name])) != sorted(terminals(entry)):
                sys.exit(f"eco_def: {name} has other pins in the routed scratch DEF")
            # the routing rule was the router's alone, and the edited DEF does not define it
            out.append(re.sub(r"\s*\+ NONDEFAULTRULE eco_(?:wide_)?spacing\b", "", new_wiring[name]))
        else:
            out.append(entry)
    if missing:
        sys.exit(f"eco_def: {len(missing)} changed nets missing from the routed DEF, such as {missing[:3]}")
    with open(args.out, "w") as handle:
        handle.write(head + header + "".join(out) + "\n" + tail)
    unrouted = [name for name in changed if "+ ROUTED" not in new_wiring[name] and len(terminals(new_wiring[name])) > 1]
    print(f"eco_def: {len(new_wiring)} nets spliced, {len(unrouted)} with two or more pins and no wiring")
    if unrouted:
        print("  unrouted: " + " ".join(sorted(unrouted)[:10]))
        sys.exit(1)


def release(args):
    """Adds to the changed nets the held nets with a shape within reach of a violation that the router
    left against fixed wiring, so that the next route may move them."""
    text = open(args.scratch).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    changed = set(open(args.changed).read().split())
    boxes = []
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                             open(args.report).read()):
        x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups()[:4])
        boxes.append((match.group(5), x1, y1, x2, y2))
    reach = round(args.reach * units)
    start = text.index("\nSPECIALNETS ")
    end = text.index("END SPECIALNETS")
    released = set()
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match or "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
            continue
        for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            layer = rect.group(1)
            x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
            if any((args.any_layer or layer == box[0]) and x1 - reach <= box[3] and box[1] <= x2 + reach and y1 - reach <= box[4]
                   and box[2] <= y2 + reach for box in boxes):
                released.add(match.group(1))
                break
    released -= changed
    with open(args.out, "w") as handle:
        for name in sorted(changed | released):
            handle.write(name + "\n")
    print(f"eco_def: {len(boxes)} violations, {len(released)} held nets released: " + " ".join(sorted(released)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("edit")
    command.add_argument("--start", required=True)
    command.add_argument("--mapping", required=True)
    command.add_argument("--net-prefix", default="eco_")
    command.add_argument("--out", required=True)
    command.add_argument("--changed", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--edited", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--edited", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("release")
    command.add_argument("--scratch", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--reach", type=float, default=0.3, help="um around each violation")
    command.add_argument("--any-layer", action="store_true", help="count shapes on every layer, not only the violation's")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"edit": edit, "hold": hold, "splice": splice, "release": release}[args.command](args)


if __name__ == "__main__":
    main()
