#!/usr/bin/env python3
# ============================================================================
# bad_gds_shift.py
# Copies a GDS with one shape moved by one unit
# ============================================================================

import sys

XY = 0x10

source, target = sys.argv[1], sys.argv[2]
with open(source, 'rb') as stream:
    data = bytearray(stream.read())

# The last byte of the first XY record's last coordinate moves by one
# database unit, and the dates stay as they are.
position = 0
while position < len(data):
    length = int.from_bytes(data[position:position + 2], 'big')
    if length < 4:
        break
    if data[position + 2] == XY:
        data[position + length - 1] ^= 0x01
        break
    position += length
else:
    sys.exit(f'{source}: no XY record')

with open(target, 'wb') as stream:
    stream.write(data)
