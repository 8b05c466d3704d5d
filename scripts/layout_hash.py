#!/usr/bin/env python3
"""Hashes of routed layouts: a DEF's bytes, and a GDS's stream with its library and cell dates zeroed."""
import argparse
import hashlib
import struct
import sys

# GDS record types that carry a modification and an access date (12 two-byte integers)
DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut short at byte {position}')
        length, record_type = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: record of length {length} at byte {position} runs past the file')
        record = bytearray(data[position:position + length])
        if record_type in DATED_RECORDS:
            record[4:28] = bytes(24)
        digest.update(record)
        records += 1
        position += length
        if record_type == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    if records < 3:
        raise ValueError(f'{path}: {records} records, not a GDS library')
    return digest.hexdigest()


def layout_hash(path):
    if path.endswith('.gds'):
        return gds_hash(path)
    with open(path, 'rb') as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', help='file of "sha256  path" lines that each layout must equal')
    parser.add_argument('paths', nargs='*', help='layouts to hash')
    args = parser.parse_args()
    if args.check:
        failures = 0
        with open(args.check) as table:
            lines = [line.split() for line in table if line.strip() and not line.startswith('#')]
        if not lines:
            print(f'layout hash: FAIL, no layouts listed in {args.check}')
            return 1
        for expected, path in lines:
            try:
                found = layout_hash(path)
            except (OSError, ValueError) as error:
                print(f'layout hash: FAIL {path}: {error}')
                failures += 1
                continue
            verdict = 'equal' if found == expected else 'DIFFERS'
            failures += found != expected
            print(f'layout hash: {verdict} {path} {found}' + ('' if found == expected else f' (release: {expected})'))
        print('layout hash: ' + ('FAIL' if failures else 'PASS') + f', {len(lines) - failures} of {len(lines)} equal')
        return 1 if failures else 0
    for path in args.paths:
        print(f'{layout_hash(path)}  {path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
