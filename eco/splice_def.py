#!/usr/bin/env python3
"""Put the routed nets of a scratch DEF into the edited DEF, in place of their unrouted entries."""

import argparse
import pathlib
import sys


def net_entries(lines):
    """Map each regular net's name to the (first, last) line numbers of its entry in NETS."""
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if stripped.startswith("END NETS"):
            if current is not None:
                sys.exit(f"splice_def: entry of {current[0]} does not end")
            return entries
        if current is None:
            if not stripped.startswith("- "):
                sys.exit(f"splice_def: unreadable line {number + 1} in NETS: {stripped[:60]}")
            current = (stripped.split()[1], number)
        if stripped.endswith(";"):
            entries[current[0]] = (current[1], number)
            current = None
    sys.exit("splice_def: no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", type=pathlib.Path)
    parser.add_argument("routed", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()

    names = [name for name in arguments.nets.read_text().split() if name]
    edited = arguments.edited.read_text().splitlines(keepends=True)
    routed = arguments.routed.read_text().splitlines(keepends=True)
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        wiring = "".join(routed[first:last + 1])
        if "+ ROUTED" not in wiring:
            sys.exit(f"splice_def: net {name} is not routed in {arguments.routed}")
        replacement[edited_entries[name][0]] = (edited_entries[name][1], wiring)

    output = []
    number = 0
    while number < len(edited):
        if number in replacement:
            last, wiring = replacement[number]
            output.append(wiring)
            number = last + 1
        else:
            output.append(edited[number])
            number += 1
    arguments.out.write_text("".join(output))
    print(f"splice_def: {len(names)} routed nets put into {arguments.out}")


if __name__ == "__main__":
    main()
