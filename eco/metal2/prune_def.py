#!/usr/bin/env python3
"""Trim the wiring of the nets that the fix of release 1.4 takes pins from, in the edited DEF.

A net that keeps some of its pins keeps what still joins them; pieces that served only the removed pins go,
so that no dead end is left. A released net, which keeps only its driver, loses all its wiring. Only wire on
M1 to M4 and vias up to V3 may go; anything higher stops the script, because those masks are held. The DEF
reading is that of the 1.3 change (eco/metal1/prune_def.py).
"""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "metal1"))
import prune_def as base  # noqa: E402


def is_held(shape):
    return not set(shape.layers) <= base.LOW_LAYERS | base.LOW_VIAS


def prune(shapes, anchors, neighbours, sides):
    """Pieces that still join the anchors: every group that reaches no anchor, or reaches them through one
    piece only, goes until nothing changes, and so does a via that joins nothing on one of its layers."""

    def groups(members):
        left = set(members)
        while left:
            seed = left.pop()
            group = {seed}
            queue = [seed]
            while queue:
                index = queue.pop()
                for other in neighbours[index] & left:
                    left.discard(other)
                    group.add(other)
                    queue.append(other)
            yield group

    patches = {index for index, shape in enumerate(shapes) if shape.patch}
    alive = set(range(len(shapes))) - patches
    changed = True
    while changed:
        changed = False
        for group in list(groups(alive)):
            if not group & anchors:
                alive -= group
                changed = True
        for index in sorted(alive - anchors):
            if len(shapes[index].layers) == 3 and any(
                    not (sides[index][layer] & alive) for layer in shapes[index].layers[:2]):
                alive.discard(index)
                changed = True
        for hinge in sorted(alive):
            for group in groups(alive - {hinge}):
                if not group & anchors:
                    alive -= group
                    changed = True
    return alive | {index for index in patches if neighbours[index] & alive}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path)
    parser.add_argument("pins", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--cuts", type=pathlib.Path, required=True,
                        help="file that gets the piece where each net cut behind a held layer was cut")
    arguments = parser.parse_args()
    base.VIAS.update(base.read_vias(arguments.lef))

    kinds = {}
    for line in arguments.nets.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, kind = line.split()
            kinds[name] = kind
    pins = collections.defaultdict(list)
    for line in arguments.pins.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            net, inst, pin, state, layer, *box = line.split()
            pins[net].append((f"{inst}/{pin}", state, (layer, *(int(value) for value in box))))

    lines = arguments.edited.read_text().splitlines(keepends=True)
    entries = base.read_entries(lines)
    replacement = {}
    report = ["# net kind shapes_before shapes_kept removed_by_layer"]
    cuts = ["# net layer x0 y0 x1 y1: the piece of each cut net that its branch starts from"]
    for name, kind in kinds.items():
        removed_pins = [box for _, state, box in pins[name] if state == "removed"]
        if kind == "new" or not removed_pins:
            continue
        if name not in entries:
            sys.exit(f"prune_def: net {name} is not in the DEF")
        first, last = entries[name]
        entry = lines[first:last + 1]
        start = next((index for index, line in enumerate(entry) if line.strip().startswith("+ ROUTED")), None)
        if start is None:
            sys.exit(f"prune_def: net {name} has no wiring")
        head = entry[:start]
        wiring = [line for line in entry[start:] if line.strip() not in (";", "")]
        if wiring and wiring[-1].rstrip().endswith(";"):
            wiring[-1] = wiring[-1].rstrip()[:-1].rstrip() + "\n"
        shapes = [base.parse_shape(line) for line in wiring if line.strip()]

        if kind == "released":
            alive = set()
        else:
            kept_pins = [box for _, state, box in pins[name] if state == "kept"]
            anchors = {index for index, shape in enumerate(shapes)
                       if any(base.pin_touches(shape, box) for box in kept_pins)}
            if not anchors:
                sys.exit(f"prune_def: no wire of {name} reaches a pin that it keeps")
            neighbours = collections.defaultdict(set)
            sides = collections.defaultdict(lambda: collections.defaultdict(set))
            for one in range(len(shapes)):
                for other in range(one + 1, len(shapes)):
                    for layer, box in shapes[one].boxes.items():
                        if layer in shapes[other].boxes and base.touches(box, shapes[other].boxes[layer]):
                            neighbours[one].add(other)
                            neighbours[other].add(one)
                            sides[one][layer].add(other)
                            sides[other][layer].add(one)
            alive = prune(shapes, anchors, neighbours, sides)

            # A net that gains a pin where it lost one behind a held layer is cut after its last piece above M4,
            # at the M2 to M4 piece nearest to the new pin, which its branch starts from
            held = [index for index in range(len(shapes)) if index not in alive and is_held(shapes[index])]
            if held:
                added_pins = [box for _, state, box in pins[name] if state == "added"]
                if kind != "tap" or not added_pins:
                    sys.exit(f"prune_def: {name} would lose wire on a held layer: {shapes[held[0]].line.strip()}")
                ends = {index for index, shape in enumerate(shapes)
                        if any(base.pin_touches(shape, box) for box in removed_pins)}
                previous = {index: None for index in anchors}
                queue = collections.deque(anchors)
                while queue:
                    index = queue.popleft()
                    for other in neighbours[index]:
                        if other not in previous:
                            previous[other] = index
                            queue.append(other)
                reached = [index for index in ends if index in previous]
                if not reached:
                    sys.exit(f"prune_def: {name} has no path to its removed pin")
                path = []
                index = reached[0]
                while index is not None:
                    path.append(index)
                    index = previous[index]
                path.reverse()
                centre = (sum(box[1] + box[3] for box in added_pins) / (2 * len(added_pins)),
                          sum(box[2] + box[4] for box in added_pins) / (2 * len(added_pins)))

                def distance(index):
                    box = next(iter(shapes[index].boxes.values()))
                    return (max(box[0] - centre[0], 0, centre[0] - box[2])
                            + max(box[1] - centre[1], 0, centre[1] - box[3]))

                last_high = max(position for position, index in enumerate(path) if is_held(shapes[index]))
                choices = [position for position in range(last_high + 1, len(path))
                           if shapes[path[position]].layers[0] in base.BRANCH_LAYERS
                           and len(shapes[path[position]].layers) == 1]
                if not choices:
                    sys.exit(f"prune_def: {name} has no piece on M2 to M4 after its last held layer")
                cut = min(choices, key=lambda position: distance(path[position]))
                anchors |= set(path[:cut + 1])
                alive = prune(shapes, anchors, neighbours, sides)
                layer = shapes[path[cut]].layers[0]
                cuts.append(f"{name} {layer} " + " ".join(str(value) for value in shapes[path[cut]].boxes[layer]))
                print(f"prune_def: {name} cut at {shapes[path[cut]].line.strip()}, "
                      f"{distance(path[cut]) / 1000:.2f} um from the new pin")

        removed = [shapes[index] for index in range(len(shapes)) if index not in alive]
        high = [shape.line.strip() for shape in removed
                if not set(shape.layers) <= base.LOW_LAYERS | base.LOW_VIAS]
        if high:
            sys.exit(f"prune_def: {name} would lose wire on a held layer: {high[0]}")
        counts = collections.Counter(shape.layers[-1] for shape in removed)
        report.append(f"{name} {kind} {len(shapes)} {len(alive)} "
                      + (" ".join(f"{layer}:{count}" for layer, count in sorted(counts.items())) or "-"))

        kept = [shapes[index].line for index in sorted(alive)]
        if not kept:
            head[-1] = head[-1].rstrip("\n") + " ;\n" if not head[-1].rstrip().endswith(";") else head[-1]
            replacement[first] = (last, head)
            continue
        first_line = kept[0].replace("NEW ", "+ ROUTED ", 1) if "+ ROUTED" not in kept[0] else kept[0]
        body = [first_line] + [line.replace("+ ROUTED ", "NEW ", 1) for line in kept[1:]]
        body[-1] = body[-1].rstrip("\n") + " ;\n"
        replacement[first] = (last, head + body)

    output = []
    number = 0
    while number < len(lines):
        if number in replacement:
            last, text = replacement[number]
            output.extend(text)
            number = last + 1
        else:
            output.append(lines[number])
            number += 1
    arguments.out.write_text("".join(output))
    arguments.report.write_text("\n".join(report) + "\n")
    arguments.cuts.write_text("\n".join(cuts) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
