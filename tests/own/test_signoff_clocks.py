#!/usr/bin/env python3
"""The clock and utilization check must fail on an SDC that limits clock-path slew, and on a floorplan
whose cells exceed the highest starting utilization."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "signoff_clocks.py"


def expect_failure(name, command, pattern):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    caught = result.returncode == 1 and re.search(pattern, output, re.M) is not None
    print(f"{'PASS' if caught else 'FAIL'} {name}: exit {result.returncode}")
    if not caught:
        print(output[-2000:])
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    results = []

    # constraints with a clock-path slew limit
    constraints = folder / "constraints"
    shutil.rmtree(constraints, ignore_errors=True)
    shutil.copytree(ROOT / "constraints", constraints)
    with open(constraints / "functional.sdc", "a") as stream:
        stream.write("\nset_max_transition 0.5 -clock_path [all_clocks]\n")
    results.append(expect_failure(
        "clock-path slew limit in the constraints",
        [sys.executable, str(SCRIPT), "--layout", args.layout, "--routed", args.routed, "--floorplan", args.floorplan,
         "--constraints", str(constraints), "--out", str(folder / "slew")],
        r"^FAIL .*functional\.sdc:\d+ limits the slew on clock paths"))

    # the routed layout in place of the floorplan: its buffers and fill cells overfill the core
    results.append(expect_failure(
        "routed cells counted as the starting utilization",
        [sys.executable, str(SCRIPT), "--layout", args.layout, "--routed", args.routed, "--floorplan", args.routed,
         "--out", str(folder / "utilization")],
        r"^FAIL starting utilization [\d.]+%, over the [\d.]+% of the fixed outline"))

    print(f"clock check tests: {'PASS' if all(results) else 'FAIL'}")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
