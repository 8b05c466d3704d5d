#!/usr/bin/env python3
"""Planted cases for scripts/eco_noise_compare.py: equal lists pass, a rerouted net or a net that only
the revision lists fails, and a missing list can't be read."""
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "eco_noise_compare.py"


def run(folder, release, revision, changed):
    paths = []
    for name, lines in (("release", release), ("revision", revision), ("changed", changed)):
        if lines is None:
            paths.append(str(folder / "missing.txt"))
            continue
        path = folder / f"{name}.txt"
        path.write_text("".join(f"{line}\tsg13g2_buf_1\n" for line in lines))
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(SCRIPT), "--release", paths[0], "--revision", paths[1],
                             "--changed", paths[2]], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        cases = [
            ("same nets as release 1.2", ["a", "b"], ["a", "b"], ["eco_x"], 0),
            ("fewer nets than release 1.2", ["a", "b"], ["a"], ["eco_x"], 0),
            ("a rerouted net over the bound", ["a"], ["a", "eco_x"], ["eco_x"], 1),
            ("a net over the bound on the revision alone", ["a"], ["a", "c"], ["eco_x"], 1),
            ("a rerouted bus bit over the bound on both, escaped in the rerouted list",
             ["a", "r.sticky[9]"], ["a", "r.sticky[9]"], ["r.sticky\\[9\\]"], 1),
            ("a missing list", ["a"], None, ["eco_x"], 1),
        ]
        for title, release, revision, changed, expected in cases:
            code, output = run(folder, release, revision, changed)
            passed = (code == 0) == (expected == 0)
            print(f"{'ok  ' if passed else 'MISS'} {title}: exit {code}")
            if not passed:
                failures.append(title)
                print(output)
    if failures:
        print(f"test_eco_noise_compare: FAIL ({len(failures)} cases)")
        return 1
    print("test_eco_noise_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
