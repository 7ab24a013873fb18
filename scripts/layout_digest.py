#!/usr/bin/env python3
# ============================================================================
# layout_digest.py
# Checksums of release files, GDS without its dates
# ============================================================================

import argparse
import hashlib
import os
import sys

BGNLIB = 0x01
BGNSTR = 0x05


# A GDS stream carries the date of its writing in BGNLIB and BGNSTR, so
# those records are hashed with their dates zeroed.
def gds_digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'truncated record at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        if length == 0 and ended:
            break
        if length < 4 or position + length > len(data):
            raise ValueError(f'bad record length {length} at byte {position}')
        record = bytearray(data[position:position + length])
        if record[2] in (BGNLIB, BGNSTR):
            record[4:] = bytes(length - 4)
        ended = record[2] == 0x04
        sha.update(record)
        position += length
    if not ended:
        raise ValueError('no ENDLIB record')
    return sha.hexdigest()


def digest(path):
    if path.endswith('.gds'):
        return gds_digest(path)
    with open(path, 'rb') as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', default='.')
    parser.add_argument('--check', metavar='SUMS')
    parser.add_argument('files', nargs='*')
    args = parser.parse_args()

    if not args.check:
        for name in args.files:
            print(f'{digest(os.path.join(args.root, name))}  {name}')
        return 0

    failed = 0
    checked = 0
    with open(args.check) as sums:
        for number, line in enumerate(sums, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f'{args.check}:{number}: unparsed line')
                failed += 1
                continue
            expected, name = fields
            checked += 1
            try:
                actual = digest(os.path.join(args.root, name))
            except (OSError, ValueError) as error:
                print(f'{name}: FAILED ({error})')
                failed += 1
                continue
            print(f'{name}: {"OK" if actual == expected else "FAILED"}')
            failed += actual != expected
    if checked == 0:
        print(f'{args.check}: no checksum')
        return 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
