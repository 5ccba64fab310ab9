#!/usr/bin/env python3
"""Digest of a layout's hand-off files, and its comparison with a committed digest.

DEF and netlists are hashed as they stand. A GDS is hashed with the dates of its library and
structure records cleared, since the stream writer stamps the time of each run there.
"""
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            # Padding after ENDLIB
            if all(byte == 0 for byte in data[position:]):
                break
            raise ValueError("%s: record of length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(len(record) - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", help="write the digest of FILES to this file")
    parser.add_argument("--check", help="compare FILES with this digest file")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.write:
        with open(args.write, "w") as target:
            for path in args.files:
                target.write("%s  %s\n" % (file_digest(path), path))
        return 0

    expected = {}
    for line in open(args.check):
        if line.strip() and not line.startswith("#"):
            value, path = line.split(None, 1)
            expected[path.strip()] = value
    if not expected:
        print("FAIL  digest: %s lists no file" % args.check)
        return 1
    failed = False
    for path, value in sorted(expected.items()):
        try:
            actual = file_digest(path)
        except (OSError, ValueError) as error:
            print("FAIL  digest: %s cannot be read (%s)" % (path, error))
            failed = True
            continue
        if actual != value:
            print("FAIL  digest: %s is %s, the base's digest says %s" % (path, actual[:16], value[:16]))
            failed = True
        else:
            print("PASS  digest: %s" % path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
