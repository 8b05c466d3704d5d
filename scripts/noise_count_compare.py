#!/usr/bin/env python3
"""Compares the coupling stage's noise bound, refined in SPICE, on a new layout with release 1.2's: the
new layout passes if no more net-corners stay over their threshold than on release 1.2's layout, read
from its report or given as the count of a recorded run."""
import argparse
import re
import sys

VERDICT = re.compile(r'^crosstalk noise: (PASS|FAIL), (?:(\d+) net-corners over the threshold after refinement'
                     r'|(\d+) net-corners,)')


def over(path):
    with open(path) as report:
        for line in report:
            match = VERDICT.match(line)
            if match:
                if match.group(1) == 'PASS':
                    return 0
                return int(match.group(2))
    raise SystemExit(f'noise compare: FAIL, no verdict line in {path}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    baseline_source = parser.add_mutually_exclusive_group(required=True)
    baseline_source.add_argument('--release', help="release 1.2's crosstalk_noise.txt")
    baseline_source.add_argument('--baseline', type=int, help="release 1.2's count in a recorded run")
    parser.add_argument('--layout', required=True, help="the new layout's crosstalk_noise.txt")
    args = parser.parse_args()
    baseline = args.baseline if args.release is None else over(args.release)
    found = over(args.layout)
    verdict = 'PASS' if found <= baseline else 'FAIL'
    print(f'noise compare: {verdict}, {found} net-corners over the threshold after refinement, '
          f'release 1.2 {baseline}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
