#!/usr/bin/env python3
# ============================================================================
# layout_digest.py : checksums of rebuilt DEF and GDS files
# ============================================================================
"""Print or check the sha256 of layout files. A DEF is taken whole. A GDS
is taken with the dates of its library and structure headers set to zero,
since the stream writer stamps the time of writing there and the layout is
otherwise the same from one build to the next."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        total.update(record)
        offset += length
        if kind == 0x04:
            break
    return total.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="NAME=PATH pairs")
    parser.add_argument("--check", help="committed digests to compare with")
    args = parser.parse_args(argv)

    digests = {}
    for item in args.files:
        name, _, path = item.partition("=")
        digests[name] = file_digest(path)
        print(f"{digests[name]}  {name}  {path}")
    if not args.check:
        return 0

    wanted = {}
    with open(args.check) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                digest, name = line.split()[:2]
                wanted[name] = digest
    status = 0
    for name, digest in digests.items():
        if name not in wanted:
            print(f"FAIL layout_digest: {name} has no committed digest in {args.check}")
            status = 1
        elif wanted[name] != digest:
            print(f"FAIL layout_digest: {name} differs from the committed digest {wanted[name][:16]}")
            status = 1
        else:
            print(f"PASS layout_digest: {name} equals the committed digest")
    missing = sorted(set(wanted) - set(digests))
    if missing:
        print(f"FAIL layout_digest: not checked: {', '.join(missing)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
