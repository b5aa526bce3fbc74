#!/usr/bin/env python3
"""Put the wiring of the scratch route into the trimmed DEF.

A new net takes its routed entry. A start net keeps its entry and gets the wiring of its
branch nets added to it, so that no piece of its start wire changes. The branch's paths are
put in an order in which each path starts at a point that the wiring already has, reversing a
segment where its end is the known point, because the database joins a path to the wire only
at its first point (a point of the wire, or one inside its segments or patches), and extraction otherwise
sees the branch as apart from the net. Stretches of a branch that run along the wire on the same
layer and track add no metal and are left out: sign-off's extraction reads such overlapping
pieces of one net as apart (seen on u_cfg_if._008_ in release 1.4).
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


def segment(path):
    """A segment path as (layer, axis, track, low, high), or None for a via, a patch or a point"""
    found, reverse = points(path)
    if reverse is None or len(found) != 2:
        return None
    (layer, x0, y0), (_, x1, y1) = found
    if y0 == y1 and x0 != x1:
        return layer, "x", y0, min(x0, x1), max(x0, x1)
    if x0 == x1 and y0 != y1:
        return layer, "y", x0, min(y0, y1), max(y0, y1)
    return None


def uncovered(path, spans):
    """The parts of a segment path that no known segment on its layer and track covers, as paths.

    The router may draw a branch along the start wire, since that wire is its pin. Such a stretch
    adds no metal, and extraction reads overlapping pieces of one net as apart, so it is left out.
    """
    seg = segment(path)
    if seg is None:
        return [path]
    layer, axis, track, low, high = seg
    extended = re.search(r"\( \S+ \S+ -?\d+ \)", path) is not None
    parts = [(low, high)]
    for other_low, other_high in spans.get((layer, axis, track), []):
        next_parts = []
        for a, b in parts:
            if other_high <= a or b <= other_low:
                next_parts.append((a, b))
                continue
            if a < other_low:
                next_parts.append((a, other_low))
            if other_high < b:
                next_parts.append((other_high, b))
        parts = next_parts
    if parts == [(low, high)]:
        return [path]
    if extended and parts:
        # A segment with its own end extensions is kept whole unless covered in full
        return [path]
    result = []
    for a, b in parts:
        if axis == "x":
            result.append(f"NEW {layer} ( {a} {track} ) ( {b} * )")
        else:
            result.append(f"NEW {layer} ( {track} {a} ) ( * {b} )")
    return result


RECT = re.compile(r"^NEW (M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


def add_span(spans, path):
    seg = segment(path)
    if seg is not None:
        layer, axis, track, low, high = seg
        spans.setdefault((layer, axis, track), []).append((low, high))
    patch = RECT.match(path)
    if patch:
        layer = patch.group(1)
        x, y, x0, y0, x1, y1 = (int(value) for value in patch.groups()[1:])
        spans.setdefault((layer, "rect"), []).append((x + x0, y + y0, x + x1, y + y1))


def on_wire(point, known, spans):
    """A point is on the wire at a point of it or inside one of its segments on that layer"""
    if point in known:
        return True
    layer, x, y = point
    return any(low <= x <= high for low, high in spans.get((layer, "x", y), [])) or \
        any(low <= y <= high for low, high in spans.get((layer, "y", x), [])) or \
        any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in spans.get((layer, "rect"), []))


def ordered(existing, paths):
    """Branch paths without the stretches that the wire already covers, in an order that joins each
    to the wire at its first point"""
    known = set()
    spans = {}
    for path in existing:
        known.update(points(path)[0])
        add_span(spans, path)
    left = list(paths)
    result = []
    dropped = 0
    while left:
        for path in left:
            found, reverse = points(path)
            if on_wire(found[0], known, spans) or (found[0][0] != found[-1][0] and on_wire(found[-1], known, spans)):
                chosen = path
                break
            if reverse and on_wire(found[-1], known, spans):
                chosen = reverse
                break
        else:
            return result, left, dropped
        left.remove(path)
        parts = uncovered(chosen, spans)
        dropped += parts != [chosen]
        for part in parts:
            result.append(part)
            known.update(points(part)[0])
            add_span(spans, part)
        known.update(found)
    return result, [], dropped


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
            branch_of.setdefault(net, []).append(branch)

    trimmed = arguments.trimmed.read_text().splitlines(keepends=True)
    routed = arguments.routed.read_text().splitlines(keepends=True)
    trimmed_entries = net_entries(trimmed)
    routed_entries = net_entries(routed)

    replacement = {}
    trimmed_stretches = {}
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
            branches = branch_of.get(name)
            if not branches:
                sys.exit(f"splice_branches: net {name} has no branch")
            for branch in branches:
                if branch not in routed_entries:
                    sys.exit(f"splice_branches: branch {branch} of net {name} is not routed")
            entry = trimmed[first:last + 1]
            existing = set(wiring(trimmed, first, last, name))
            paths = []
            for branch in branches:
                paths += [path for path in wiring(routed, *routed_entries[branch], branch)
                          if path not in existing and path not in paths]
            paths, apart, dropped = ordered(existing, paths)
            trimmed_stretches[name] = dropped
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
          f"{sum(len(branches) for branches in branch_of.values())} branches of {len(branch_of)} nets put into "
          f"{arguments.out}; segments trimmed where they ran along the wire: "
          f"{', '.join(f'{name} {count}' for name, count in trimmed_stretches.items() if count) or 'none'}")


if __name__ == "__main__":
    main()
