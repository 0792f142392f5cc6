#!/usr/bin/env python3
"""Print the SHA-256 of a GDS stream with the dates of its library and structure headers left out.

KLayout writes the time of streaming into BGNLIB and BGNSTR, so two streams of one layout differ in those bytes
alone. make keys the stages behind a GDS on this digest.
"""
import hashlib
import mmap
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        size = len(data)
        position = 0
        start = 0
        ended = False
        while position < size:
            if position + 4 > size:
                raise ValueError(f"{path}: record header cut off at byte {position}")
            length = int.from_bytes(data[position:position + 2], "big")
            kind = data[position + 2]
            if length < 4 or position + length > size:
                raise ValueError(f"{path}: record of {length} bytes at byte {position} runs past the end")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATES:
                    raise ValueError(f"{path}: header record of {length} bytes at byte {position}")
                sha.update(data[start:position + 4])
                start = position + length
            position += length
            if kind == ENDLIB:
                ended = True
                break
        if not ended:
            raise ValueError(f"{path}: no ENDLIB record")
        sha.update(data[start:position])
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py FILE")
    try:
        print(f"{digest(sys.argv[1])}  {sys.argv[1]}")
    except (OSError, ValueError) as error:
        sys.exit(f"gds_digest: {error}")
