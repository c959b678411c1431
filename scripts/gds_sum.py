#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structures zeroed"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve 2-byte date fields


def gds_sum(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return digest.hexdigest()


if __name__ == "__main__":
    status = 0
    for name in sys.argv[1:]:
        try:
            print(f"{gds_sum(name)}  {name}")
        except (OSError, ValueError) as error:
            print(f"gds_sum: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)
