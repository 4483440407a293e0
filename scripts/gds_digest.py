#!/usr/bin/env python3
"""MD5 of a GDS file with the dates of its library and structure headers set to zero.

    python3 scripts/gds_digest.py FILE..

A GDS file carries the time it was written in each BGNLIB and BGNSTR record, so two writes of the same layout
differ in those bytes alone. Each file's line gives the digest with those dates zeroed, then the path, the plain
MD5 and the number of records zeroed.
"""

import argparse
import hashlib
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


def normalized(data):
    """The GDS bytes with every header date zeroed, and the number of headers."""
    data = bytearray(data)
    position = 0
    headers = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"header record of length {length} at byte {position}, expected {4 + DATE_BYTES}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            headers += 1
        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(data), headers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for name in args.files:
        with open(name, "rb") as stream:
            data = stream.read()
        try:
            clean, headers = normalized(data)
        except ValueError as error:
            sys.exit(f"{name}: {error}")
        if headers == 0:
            sys.exit(f"{name}: no BGNLIB or BGNSTR record")
        print(f"{hashlib.md5(clean).hexdigest()}  {name}  raw {hashlib.md5(data).hexdigest()}, {headers} dates zeroed")


if __name__ == "__main__":
    main()
