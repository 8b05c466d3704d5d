#!/usr/bin/env python3
"""Planted cases for scripts/noise_count_compare.py: a layout with no more net-corners over the bound
than the baseline passes, one more fails, and a report without a verdict line can't be read."""
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "noise_count_compare.py"


def report(folder, name, line):
    path = folder / f"{name}.txt"
    path.write_text(f"net\tcorner\tpeak\n{line}\n" if line else "net\tcorner\tpeak\n")
    return str(path)


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        ten = report(folder, "ten", "crosstalk noise: FAIL, 10 net-corners over the threshold after refinement")
        eleven = report(folder, "eleven", "crosstalk noise: FAIL, 11 net-corners over the threshold after refinement")
        clean = report(folder, "clean", "crosstalk noise: PASS, 412 net-corners, worst n1 at slow 0.91 of its threshold")
        silent = report(folder, "silent", "")
        cases = [
            ("as many as the recorded baseline", ["--baseline", "10", "--layout", ten], 0),
            ("one more than the recorded baseline", ["--baseline", "10", "--layout", eleven], 1),
            ("none over the bound", ["--baseline", "0", "--layout", clean], 0),
            ("fewer than release 1.2's report", ["--release", eleven, "--layout", ten], 0),
            ("more than release 1.2's report", ["--release", ten, "--layout", eleven], 1),
            ("a report without a verdict", ["--baseline", "27", "--layout", silent], 1),
        ]
        for title, arguments, expected in cases:
            code, output = run(arguments)
            passed = (code == 0) == (expected == 0)
            print(f"{'ok  ' if passed else 'MISS'} {title}: exit {code}")
            if not passed:
                failures.append(title)
                print(output)
    if failures:
        print(f"test_noise_count_compare: FAIL ({len(failures)} cases)")
        return 1
    print("test_noise_count_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
