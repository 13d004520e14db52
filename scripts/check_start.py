#!/usr/bin/env python3
# Start layout against its release record

import argparse
import hashlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def recorded(record):
    """SHA-256 of each file in the record's layout table: a row of ``name`` then ``digest``."""
    with open(record) as handle:
        text = handle.read()
    table = {}
    for name, value in re.findall(r"\* - ``([^`]+)``[^\n]*\n\s+- ``([0-9a-f]{64})``", text):
        table[name] = value
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="release record with the layout checksums")
    parser.add_argument("files", nargs="+", help="start files, named in the record by their file names")
    args = parser.parse_args()

    table = recorded(args.record)
    failed = 0
    for path in args.files:
        name = path.rsplit("/", 1)[-1]
        if name not in table:
            print(f"FAIL  {name}: the record {args.record} gives no checksum for it")
            failed += 1
            continue
        try:
            value = digest(path)
        except OSError as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if value != table[name]:
            print(f"FAIL  {name}: SHA-256 {value[:16]}... where the record gives {table[name][:16]}...")
            failed += 1
        else:
            print(f"PASS  {name}: SHA-256 {value[:16]}... as recorded")
    if failed:
        print(f"START CHECK FAIL: {failed} of {len(args.files)} files differ from {args.record}")
        sys.exit(1)
    print(f"START CHECK PASS: {len(args.files)} files equal those of {args.record}")


if __name__ == "__main__":
    main()
