#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources: every file, include folder and the
model path of the copy's design.json is taken from under the copy's folder, so that sign-off reads the
patched RTL, bench and model from the project's root. A run can be left out of the bench's runs, for a
configuration that measures coverage and mutants without it. Generated file; make writes it."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-run", action="append", default=[], help="a run's plusargs, exactly as listed")
    args = parser.parse_args()
    with open(f"{args.copy}/design.json") as handle:
        design = json.load(handle)
    moved = lambda path: f"{args.copy}/{path}"
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["model"] = moved(design["model"])
    for run in args.drop_run:
        if run not in bench["plusargs"]:
            sys.exit(f"eco_design: the bench has no run {run}")
        bench["plusargs"].remove(run)
    if not design["files"] or not bench["files"]:
        sys.exit("eco_design: the copy's design.json lists no files")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
