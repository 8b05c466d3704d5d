#!/usr/bin/env python3
"""The spare reach check passes on the placed layout and fails on a thinned grid and on bad input."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "check_spare_reach.py"
SPARE = re.compile(r"^\s*- spare_(\d+)_\S+ ")


def run_check(path):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(path), "--reach", "150"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def drop_components(text, drop):
    """The DEF with the components that drop() picks left out, and the COMPONENTS count made to match."""
    lines = text.splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    kept = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            if not drop(entry[0]):
                kept.extend(entry)
            entry = []
    count = sum(1 for line in kept if line.lstrip().startswith("- "))
    return "".join(lines[:start] + [f"COMPONENTS {count} ;\n"] + kept + lines[end:])


def every_other_group(line):
    found = SPARE.match(line)
    return bool(found) and int(found.group(1)) % 2 == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "flow" / "place" / "berneray.def"))
    args = parser.parse_args()
    layout = Path(args.def_file)
    if not layout.is_file():
        print(f"spare reach tests: FAIL, no layout {layout}")
        return 1
    text = layout.read_text()

    cases = [("placed layout as built", None, 0, r"spare reach: PASS")]
    with tempfile.TemporaryDirectory() as folder:
        def write(name, content):
            path = Path(folder) / name
            path.write_text(content)
            return path

        cases += [
            ("every other group removed", write("thinned.def", drop_components(text, every_other_group)), 1,
             r"spare reach: FAIL, worst \S+ um, \d+ logic cells farther than 150 um"),
            ("no spare cells", write("bare.def", drop_components(text, lambda line: bool(SPARE.match(line)))), 1,
             r"FAIL, no spare cell"),
            ("components cut short", write("short.def", text.replace("COMPONENTS ", "COMPONENTS 1", 1)), 1,
             r"FAIL, .*COMPONENTS says"),
            ("missing file", Path(folder) / "missing.def", 1, r"FAIL, cannot read"),
        ]
        failed = 0
        for name, path, expected, says in cases:
            code, output = run_check(path or layout)
            caught = code == expected and re.search(says, output) is not None
            failed += not caught
            worst = re.search(r"worst (\S+) um", output)
            print(f"{'PASS' if caught else 'FAIL'} {name}: exit {code}" + (f", worst {worst.group(1)} um" if worst else ""))
            if not caught:
                print(output)
    print("spare reach tests: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
