#!/usr/bin/env python3
"""Compare a rebuilt database with its record: DEF hash, thread count and tool versions."""

import argparse
import hashlib
import pathlib
import sys


def read_record(path):
    record = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if not value:
            sys.exit(f"check_start: unreadable line in {path}: {line}")
        record[key] = value.strip()
    for key in ("def", "sha256", "threads", "tools"):
        if key not in record:
            sys.exit(f"check_start: {path} gives no {key}")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", type=pathlib.Path)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--def-file", type=pathlib.Path, help="in place of the recorded path")
    parser.add_argument("--stamps", action="append", default=None,
                        help="stage stamps beside the DEF whose tool versions are compared (default: every one)")
    arguments = parser.parse_args()

    record = read_record(arguments.record)
    def_file = arguments.def_file or pathlib.Path(record["def"])
    misses = []

    if arguments.threads != record["threads"]:
        misses.append(f"the build runs at {arguments.threads} threads, the start was made at {record['threads']}")

    if not def_file.is_file():
        misses.append(f"{def_file} is missing")
    else:
        digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
        if digest != record["sha256"]:
            misses.append(f"{def_file} has SHA-256 {digest}, the start has {record['sha256']}")

    stamps = sorted(stamp for pattern in (arguments.stamps or [".*.inputs"]) for stamp in def_file.parent.glob(pattern))
    if not stamps:
        misses.append(f"no stage stamps beside {def_file}")
    for stamp in stamps:
        texts = [line.split()[1] for line in stamp.read_text().splitlines() if line.startswith("text ")]
        if texts != [record["tools"]]:
            misses.append(f"{stamp.name} was built with other tool versions than the start")

    for miss in misses:
        print(f"check_start: {miss}")
    if misses:
        print("check_start: the rebuilt database does not match its record")
        sys.exit(1)
    print(f"check_start: {def_file} matches the start (SHA-256 {record['sha256'][:16]}, {record['threads']} threads)")


if __name__ == "__main__":
    main()
