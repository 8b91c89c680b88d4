#!/usr/bin/env python3
"""SHA-256 digests of a routed layout, for comparing a rebuilt layout with a release.

usage: layout_digest.py DEF GDS [DIGESTS]

Prints the digest of the DEF as it is, and of the GDS with the modification
and access times of BGNLIB and BGNSTR set to zero, since the GDS writer stamps
them with the time of the run. With DIGESTS (a file of the printed lines), the
layout must match it line for line.
"""
import hashlib
import struct
import sys

TIME_STAMPED = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if not head:
                break
            if len(head) < 4:
                sys.exit(f"FAIL layout digest: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                sys.exit(f"FAIL layout digest: {path} has a record of length {length}")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                sys.exit(f"FAIL layout digest: {path} ends inside a record")
            if kind in TIME_STAMPED:
                body = bytes(len(body))
            digest.update(head + body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0:
        sys.exit(f"FAIL layout digest: no records in {path}")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    lines = [f"def {file_digest(sys.argv[1])}", f"gds-without-time-stamps {gds_digest(sys.argv[2])}"]
    for line in lines:
        print(line)
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if wanted != lines:
            print(f"FAIL layout digest: {sys.argv[1]} and {sys.argv[2]} are not the layout of {sys.argv[3]}")
            sys.exit(1)
        print(f"PASS layout digest: the layout equals the one that {sys.argv[3]} records")


if __name__ == "__main__":
    main()
