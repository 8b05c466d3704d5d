#!/usr/bin/env python3
"""Sign-off's power by instance (power/instances.tsv), summed by class for a before-and-after table."""
import argparse
import csv
import re
import sys

CLASSES = (
    ('output and input pads', lambda cell, name: re.match(r'sg13g2_IOPad|bondpad|sg13g2_Corner|sg13g2_Filler\d', cell)),
    ('SRAMs', lambda cell, name: cell.startswith('RM_IHPSG13')),
    ('clock gates', lambda cell, name: cell in ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')),
    ('registers', lambda cell, name: re.match(r'sg13g2_s?df|sg13g2_dl', cell) and not cell.startswith('sg13g2_dlygate')),
    ('clock tree', lambda cell, name: re.match(r'(clkbuf|clkload|sram_read_clock|divider_clock)', name)),
    ('logic and other buffers', lambda cell, name: True),
)


def classify(path):
    power = {label: 0.0 for label, _ in CLASSES}
    count = {label: 0 for label, _ in CLASSES}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows or 'total_w' not in rows[0]:
        raise SystemExit(f'power classes: FAIL, {path} has no total_w column')
    for row in rows:
        for label, test in CLASSES:
            if test(row['cell'], row['instance']):
                power[label] += float(row['total_w']) * 1e3
                count[label] += 1
                break
    return power, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', action='append', required=True, metavar='LABEL=INSTANCES_TSV')
    args = parser.parse_args()
    runs = [item.split('=', 1) for item in args.run]
    results = [(label, *classify(path)) for label, path in runs]
    width = max(len(label) for label, _ in CLASSES) + 2
    print('class'.ljust(width) + ''.join(f'{label:>22}' for label, _, _ in results))
    for name, _ in CLASSES:
        print(name.ljust(width) + ''.join(f'{power[name]:>10.2f} mW ({count[name]:>5})' for _, power, count in results))
    for heading, names in (('core', [n for n, _ in CLASSES if n != 'output and input pads']), ('total', [n for n, _ in CLASSES])):
        print(heading.ljust(width) + ''.join(f'{sum(power[n] for n in names):>10.2f} mW        ' for _, power, _ in results))
    return 0


if __name__ == '__main__':
    sys.exit(main())
