#!/usr/bin/env python3
"""Holds a revision's nets over the coupling stage's noise bound to release 1.2's: it fails on any
net over the bound that the ECO rerouted, or that release 1.2's final layout does not list."""
import argparse
import sys


def names(path):
    try:
        with open(path) as handle:
            # the DEF's list of rerouted nets escapes brackets, the noise lists don't
            return {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"noise compare: can't read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="nets over the bound on release 1.2's final layout")
    parser.add_argument("--revision", required=True, help="nets over the bound on the revision's layout")
    parser.add_argument("--changed", required=True, help="nets that the ECO rerouted")
    args = parser.parse_args()
    release, revision, changed = names(args.release), names(args.revision), names(args.changed)
    if not changed:
        sys.exit("noise compare: the list of rerouted nets is empty")
    rerouted = sorted(revision & changed)
    new = sorted(revision - release - changed)
    print(f"noise compare: {len(revision)} nets over the bound on the revision, {len(release)} on release 1.2, "
          f"{len(revision & release)} on both")
    for name in rerouted:
        print(f"  rerouted by the ECO and over the bound: {name}")
    for name in new:
        print(f"  over the bound on the revision alone: {name}")
    if rerouted or new:
        print("noise compare: FAIL")
        return 1
    print("noise compare: PASS, no rerouted net and no net beyond release 1.2's list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
