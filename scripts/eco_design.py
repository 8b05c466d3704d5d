#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources: every file, include folder and the
model path of the copy's design.json is taken from under the copy's folder, so that sign-off reads the
patched RTL, bench and model from the project's root. Generated file; make writes it."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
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
    if not design["files"] or not bench["files"]:
        sys.exit("eco_design: the copy's design.json lists no files")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
