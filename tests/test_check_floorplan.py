#!/usr/bin/env python3
"""The floorplan check passes on the placed layout and fails on copies of it with one fault planted."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_check(build, placed, chains, core=None, settings=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--floorplan", str(build / "floorplan" / "berneray.def"), "--placed", str(placed),
               "--chains", str(chains), "--core", str(core or build / "floorplan" / "core.txt"),
               "--settings", str(settings or ROOT / "flow" / "settings.tcl")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def rotate_sram(text):
    """Turns the first north SRAM by 180 degrees, so that its pins face the north pads."""
    pattern = re.compile(r"(- u_core\.u_deinterleave_0\.u_sram_a\.u_macro \S+ \+ FIXED \( \S+ \S+ \) )N ;")
    changed, count = pattern.subn(r"\1S ;", text)
    assert count == 1, "the north SRAM of channel 0 was not found in R0"
    return changed


def cell_into_halo(text):
    """Moves one placed cell to just below channel 0's A SRAM, inside its halo."""
    sram = re.search(r"- u_core\.u_deinterleave_0\.u_sram_a\.u_macro \S+ \+ FIXED \( (\d+) (\d+) \)", text)
    x, y = int(sram.group(1)), int(sram.group(2))
    cell = re.compile(r"(- _\d+_ sg13g2_\w+ \+ PLACED \( )\d+ \d+( \) \w+ ;)")
    changed, count = cell.subn(rf"\g<1>{x + 50000} {y - 5000}\2", text, count=1)
    assert count == 1, "no placed cell to move"
    return changed


def narrow_top_metal2(text):
    """Adds a VSS line on TopMetal2 3 um below the north VDD ring, beside it for 100 um."""
    ring = re.search(r"NEW TopMetal2 10000 \+ SHAPE RING \( (\d+) (\d+) \) \( \d+ \d+ \)",
                     text[text.index("\n    - VDD ("):])
    x, y = int(ring.group(1)), int(ring.group(2))
    line_y = y - 5000 - 3000 - 2000
    added = f"\n      NEW TopMetal2 4000 + SHAPE STRIPE ( {x + 100000} {line_y} ) ( {x + 200000} {line_y} )"
    start = text.index("+ ROUTED", text.index("\n    - VSS ("))
    end = text.index("\n", start)
    return text[:end] + added + text[end:]


def end_chain_on_synchronizer(chains):
    """Moves a synchronizer's first stage to the end of chain 0."""
    lines = chains.splitlines()
    first_stage = next(line for line in lines if line.endswith(".u_first_stage"))
    lines.remove(first_stage)
    end = next((index for index, line in enumerate(lines) if index and line.startswith("chain 1")), len(lines))
    lines.insert(end, first_stage)
    return "\n".join(lines) + "\n"


def move_core(text):
    """Shifts the core one site east of the fixed outline."""
    words = text.splitlines()[0].split()
    assert words[0] == "core", "core.txt does not start with the core"
    moved = [words[0]] + [f"{float(value) + (0.48 if index % 2 == 0 else 0.0):.3f}" for index, value in enumerate(words[1:])]
    return "\n".join([" ".join(moved)] + text.splitlines()[1:]) + "\n"


def lower_utilization(text):
    """Sets the highest starting utilization below the layout's."""
    changed, count = re.subn(r"^set max_utilization \S+$", "set max_utilization 0.50", text, flags=re.M)
    assert count == 1, "no max_utilization in the settings"
    return changed


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "flow"
    placed = build / "place" / "berneray.def"
    chains = build / "scan_chains.txt"
    failures = []

    code, output = run_check(build, placed, chains)
    print(f"placed layout as built: exit {code}")
    if code != 0:
        failures.append("the check fails on the layout as built:\n" + output)

    faults = [
        ("rotated SRAM", rotate_sram, None, r"FAIL  u_core\.u_deinterleave_0\.u_sram_a\.u_macro orientation R180"),
        ("cell in a halo", cell_into_halo, None, r"FAIL  1 cells inside the 20 um SRAM halos"),
        ("chain ending on a synchronizer", None, end_chain_on_synchronizer, r"FAIL  chain 0 ends on \S+\.u_first_stage"),
        ("TopMetal2 line too close to the ring", narrow_top_metal2, None,
         r"FAIL  1 wide TopMetal2 lines closer than 5 um"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        for name, change_layout, change_chains, expected in faults:
            bad_placed = Path(folder) / "placed.def"
            bad_chains = Path(folder) / "chains.txt"
            layout = placed.read_text()
            bad_placed.write_text(change_layout(layout) if change_layout else layout)
            listing = chains.read_text()
            bad_chains.write_text(change_chains(listing) if change_chains else listing)
            code, output = run_check(build, bad_placed, bad_chains)
            caught = code == 1 and re.search(expected, output) is not None
            print(f"{name}: exit {code}, {'caught' if caught else 'NOT caught'}")
            if not caught:
                failures.append(f"{name} was not caught:\n" + output)

        inputs = [
            ("core off the fixed outline", "core.txt", build / "floorplan" / "core.txt", move_core,
             r"FAIL  core \S+ \S+ \S+ \S+ equal to the fixed outline"),
            ("utilization over its most", "settings.tcl", ROOT / "flow" / "settings.tcl", lower_utilization,
             r"FAIL  starting utilization \S+ .*, at most 0.5"),
        ]
        for name, file_name, source, change, expected in inputs:
            bad = Path(folder) / file_name
            bad.write_text(change(source.read_text()))
            code, output = run_check(build, placed, chains, **{"core" if file_name == "core.txt" else "settings": bad})
            caught = code == 1 and re.search(expected, output) is not None
            print(f"{name}: exit {code}, {'caught' if caught else 'NOT caught'}")
            if not caught:
                failures.append(f"{name} was not caught:\n" + output)

    for failure in failures:
        print(failure)
    print("TEST FAILED" if failures else "TEST PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
