#!/usr/bin/env python3
"""The crosstalk delay check must fail on a planted long parallel pair."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def check(args, parasitics, out, extra=()):
    command = [sys.executable, "scripts/crosstalk_delay.py", "--layout", args.layout, "--database", args.database,
               "--parasitics", str(parasitics), "--report", args.report, "--out", str(out), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def plant_pair(source, target, victims):
    """Every grounded capacitance of the victims becomes a coupling to one neighbour. Unscaled timing
    stays as it was, while the bound takes that load off early edges and doubles it on late ones."""
    text = source.read_text()
    names = {name: key for key, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M)}
    planted = 0
    output = []
    current = None
    in_cap = False
    aggressor = None
    for line in text.splitlines(keepends=True):
        if line.startswith("*D_NET"):
            key = line.split()[1]
            current = key
            in_cap = False
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap and current not in victims and aggressor is None:
            fields = line.split()
            if len(fields) == 3 and fields[1].startswith(current + ":"):
                aggressor = fields[1]
        elif in_cap and current in victims:
            fields = line.split()
            if len(fields) == 3 and aggressor is not None:
                line = f"{fields[0]} {fields[1]} {aggressor} {fields[2]}\n"
                planted += 1
        output.append(line)
    target.write_text("".join(output))
    return planted, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # the layout as it is: hold of func meets the bound
    status, text = check(args, args.parasitics, out / "clean", ["--modes", "func", "--sides", "hold"])
    if status != 0:
        print(text)
        raise SystemExit("test_crosstalk_delay: the clean layout fails, so the planted case would prove nothing")
    worst = json.loads((out / "clean" / "crosstalk_delay.json").read_text())["paths"]["func hold"][0]

    # every net of the worst hold path, data and clock, runs beside a neighbour for its whole length
    with tempfile.TemporaryDirectory(dir=out) as folder:
        planted_folder = Path(folder)
        spef = Path(args.parasitics) / "fast_1p32V_m40C.spef"
        keys = {name: key for key, name in re.findall(r"^(\*\d+) (\S+)$", spef.read_text(), re.M)}
        victims = {keys[re.sub(r"([\[\].])", r"\\\1", net)] for net in worst["nets"]
                   if re.sub(r"([\[\].])", r"\\\1", net) in keys} | {keys[net] for net in worst["nets"] if net in keys}
        planted, _ = plant_pair(spef, planted_folder / spef.name, victims)
        if planted == 0:
            raise SystemExit(f"test_crosstalk_delay: nothing planted on {worst['nets']}")
        status, text = check(args, planted_folder, out / "planted", ["--modes", "func", "--sides", "hold"])
    if status == 0 or not re.search(r"^fault: func hold at fast_1p32V_m40C: -[0-9.]+ ns under the bound", text, re.M):
        print(text)
        raise SystemExit("test_crosstalk_delay: FAIL, the planted pair was not found")
    if re.search(r"^fault: .*without scaling", text, re.M):
        print(text)
        raise SystemExit("test_crosstalk_delay: FAIL, the planted pair changed unscaled timing")
    print(f"test_crosstalk_delay: PASS, {planted} capacitances on {len(victims)} nets made coupling, "
          f"and the check failed on {worst['end']}")


if __name__ == "__main__":
    main()
