#!/usr/bin/env python3
"""Put the wiring of the scratch route into the trimmed DEF.

A new net takes its routed entry. A start net keeps its entry and gets the wiring of its
branch net added to it, so that no piece of its start wire changes. The branch's paths are
put in an order in which each path starts at a point that the wiring already has, reversing a
segment where its end is the known point, because the database joins a path to the wire only
at its first point, and extraction otherwise sees the branch as apart from the net.
"""

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^NEW (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (.*)$")
SEGMENT_END = re.compile(r"^\( (\S+) (\S+)(?: -?\d+)? \)$")
VIA = re.compile(r"^VIA(\d)(\d)$")


def points(path):
    """The points of a path as (layer, x, y), and the path reversed if it is a segment"""
    match = PATH.match(path)
    if not match:
        sys.exit(f"splice_branches: unreadable path: {path}")
    layer, x, y, rest = match.groups()
    x, y = int(x), int(y)
    end = SEGMENT_END.match(rest)
    if end:
        x1 = x if end.group(1) == "*" else int(end.group(1))
        y1 = y if end.group(2) == "*" else int(end.group(2))
        reverse = f"NEW {layer} ( {x1} {y1} ) ( {x} {y} )"
        return [(layer, x, y), (layer, x1, y1)], reverse
    via = VIA.match(rest)
    if via:
        return [(f"M{via.group(1)}", x, y), (f"M{via.group(2)}", x, y)], None
    return [(layer, x, y)], None


def ordered(existing, paths):
    """Branch paths in an order that joins each to the wire at its first point"""
    known = set()
    for path in existing:
        known.update(points(path)[0])
    left = list(paths)
    result = []
    while left:
        for path in left:
            found, reverse = points(path)
            if found[0] in known or (found[0][0] != found[-1][0] and found[-1] in known):
                result.append(path)
                break
            if reverse and found[-1] in known:
                result.append(reverse)
                break
        else:
            return result, left
        left.remove(path)
        known.update(found)
    return result, []


def net_entries(lines):
    """Map each regular net's name to the (first, last) line numbers of its entry in NETS."""
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END NETS"):
            if current is not None:
                sys.exit(f"splice_branches: entry of {current[0]} does not end")
            return entries
        if current is None:
            if not text.startswith("- "):
                sys.exit(f"splice_branches: unreadable line {number + 1} in NETS: {text[:60]}")
            current = (text.split()[1], number)
        if text.endswith(";"):
            entries[current[0]] = (current[1], number)
            current = None
    sys.exit("splice_branches: no END NETS")


def wiring(lines, first, last, name):
    """The wiring lines of an entry, each as a NEW path without the closing semicolon."""
    paths = []
    started = False
    for line in lines[first:last + 1]:
        text = line.strip()
        if text.startswith("+ ROUTED"):
            started = True
            text = "NEW" + text[len("+ ROUTED"):]
        elif not text.startswith("NEW"):
            if started and text not in (";", ""):
                sys.exit(f"splice_branches: unexpected line in the wiring of {name}: {text[:60]}")
            continue
        paths.append(text.rstrip(";").rstrip())
    if not paths:
        sys.exit(f"splice_branches: net {name} is not routed")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trimmed", type=pathlib.Path)
    parser.add_argument("routed", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path)
    parser.add_argument("branches", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()

    kinds = dict(line.split() for line in arguments.nets.read_text().splitlines()
                 if line.strip() and not line.startswith("#"))
    branch_of = {}
    for line in arguments.branches.read_text().splitlines():
        if line.strip():
            branch, net = line.split()
            branch_of[net] = branch

    trimmed = arguments.trimmed.read_text().splitlines(keepends=True)
    routed = arguments.routed.read_text().splitlines(keepends=True)
    trimmed_entries = net_entries(trimmed)
    routed_entries = net_entries(routed)

    replacement = {}
    for name, kind in kinds.items():
        if name not in trimmed_entries:
            sys.exit(f"splice_branches: net {name} is not in {arguments.trimmed}")
        first, last = trimmed_entries[name]
        if kind == "new":
            if name not in routed_entries:
                sys.exit(f"splice_branches: net {name} is not in {arguments.routed}")
            paths = wiring(routed, *routed_entries[name], name)
            head = [line for line in trimmed[first:last + 1]]
            if any(line.strip().startswith(("+ ROUTED", "NEW")) for line in head):
                sys.exit(f"splice_branches: new net {name} has wiring before the route")
            head[-1] = head[-1].rstrip().rstrip(";").rstrip() + "\n"
            body = ["      + ROUTED" + paths[0][len("NEW"):] + "\n"] + [f"      {path}\n" for path in paths[1:]]
            body[-1] = body[-1].rstrip("\n") + " ;\n"
            replacement[first] = (last, head + body)
        elif kind in ("tap", "cut"):
            branch = branch_of.get(name)
            if branch is None or branch not in routed_entries:
                sys.exit(f"splice_branches: net {name} has no routed branch")
            entry = trimmed[first:last + 1]
            existing = set(wiring(trimmed, first, last, name))
            paths = [path for path in wiring(routed, *routed_entries[branch], branch) if path not in existing]
            paths, apart = ordered(existing, paths)
            if apart:
                sys.exit(f"splice_branches: {len(apart)} paths of the branch of {name} meet its wire at no point "
                         f"of it, first {apart[0]}")
            if not entry[-1].rstrip().endswith(";"):
                sys.exit(f"splice_branches: entry of {name} does not end on its last line")
            entry[-1] = entry[-1].rstrip().rstrip(";").rstrip() + "\n"
            body = [f"      {path}\n" for path in paths]
            body[-1] = body[-1].rstrip("\n") + " ;\n"
            replacement[first] = (last, entry + body)

    output = []
    number = 0
    while number < len(trimmed):
        if number in replacement:
            last, text = replacement[number]
            output.extend(text)
            number = last + 1
        else:
            output.append(trimmed[number])
            number += 1
    arguments.out.write_text("".join(output))
    print(f"splice_branches: {sum(kind == 'new' for kind in kinds.values())} new nets and "
          f"{len(branch_of)} branches put into {arguments.out}")


if __name__ == "__main__":
    main()
