#!/usr/bin/env python3
"""Trim the wiring of the cut and tie nets of the metal-only change in the edited DEF.

A tie net keeps what still joins its remaining pins. A cut net keeps its wire from the
driver up to the piece nearest to the AND2 input that it now feeds, which the route step
branches from. Only wire on M1 to M4 and vias up to V3 may go; anything higher stops the
script, because those masks are held.
"""

import argparse
import collections
import pathlib
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
LOW_VIAS = {"VIA12", "VIA23", "VIA34"}
BRANCH_LAYERS = {"M2", "M3", "M4"}

SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)$")
VIA = re.compile(r"^(?:\+ ROUTED|NEW) (M\d) \( (\d+) (\d+) \) (VIA(\d)(\d))$")
PATCH = re.compile(r"^(?:\+ ROUTED|NEW) (M\d) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


class Shape:
    def __init__(self, line, layers, boxes, patch=False):
        self.line = line
        self.layers = layers
        self.boxes = boxes
        self.patch = patch


def read_vias(lef):
    """Metal boxes of each default via of the technology LEF, in database units."""
    vias = {}
    name = layer = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = {}
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer and words[:1] == ["RECT"]:
            vias[name][layer] = tuple(round(float(value) * 1000) for value in words[1:5])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


VIAS = {}


def parse_shape(line):
    text = line.strip()
    match = SEGMENT.match(text)
    if match:
        layer, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = WIDTH[layer] // 2
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        return Shape(line, [layer], {layer: box})
    match = VIA.match(text)
    if match:
        layer, x, y, name, low, high = match.groups()
        x, y = int(x), int(y)
        if name not in VIAS:
            sys.exit(f"prune_def: via {name} is not in the technology LEF")
        boxes = {layer: (x + box[0], y + box[1], x + box[2], y + box[3])
                 for layer, box in VIAS[name].items() if layer.startswith("M")}
        return Shape(line, [f"M{low}", f"M{high}", name], boxes)
    match = PATCH.match(text)
    if match:
        layer, x, y, dx0, dy0, dx1, dy1 = match.groups()
        x, y = int(x), int(y)
        box = (x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))
        return Shape(line, [layer], {layer: box}, patch=True)
    sys.exit(f"prune_def: unreadable wiring line: {text}")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second):
    return any(layer in second.boxes and touches(box, second.boxes[layer]) for layer, box in first.boxes.items())


def pin_touches(shape, pin_box):
    layer, *box = pin_box
    return layer in shape.boxes and touches(shape.boxes[layer], box)


def read_entries(lines):
    """Line ranges of each regular net's entry in NETS."""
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
            return entries
        if current is None:
            if not text.startswith("- "):
                sys.exit(f"prune_def: unreadable line {number + 1} in NETS")
            current = (text.split()[1], number)
        if text.endswith(";"):
            entries[current[0]] = (current[1], number)
            current = None
    sys.exit("prune_def: no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path)
    parser.add_argument("pins", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--cuts", type=pathlib.Path, required=True,
                        help="file that gets the piece where each cut net was cut")
    arguments = parser.parse_args()
    VIAS.update(read_vias(arguments.lef))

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
    entries = read_entries(lines)
    replacement = {}
    report = ["# net kind shapes_before shapes_kept removed_by_layer"]
    cuts = ["# net layer x0 y0 x1 y1: the piece of each cut net that its branch starts from"]
    for name, kind in kinds.items():
        if kind not in ("cut", "tie"):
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
        tail_text = ""
        if wiring and wiring[-1].rstrip().endswith(";"):
            wiring[-1] = wiring[-1].rstrip()[:-1].rstrip() + "\n"
            tail_text = " ;\n"
        else:
            tail_text = "".join(line for line in entry[start:] if line.strip() == ";") or " ;\n"
        shapes = [parse_shape(line) for line in wiring if line.strip()]

        kept_pins = [box for _, state, box in pins[name] if state == "kept"]
        removed_pins = [box for _, state, box in pins[name] if state == "removed"]
        added_pins = [box for _, state, box in pins[name] if state == "added"]
        anchors = set()
        for index, shape in enumerate(shapes):
            if any(pin_touches(shape, box) for box in kept_pins):
                anchors.add(index)

        neighbours = collections.defaultdict(set)
        sides = collections.defaultdict(lambda: collections.defaultdict(set))
        for one in range(len(shapes)):
            for other in range(one + 1, len(shapes)):
                for layer, box in shapes[one].boxes.items():
                    if layer in shapes[other].boxes and touches(box, shapes[other].boxes[layer]):
                        neighbours[one].add(other)
                        neighbours[other].add(one)
                        sides[one][layer].add(other)
                        sides[other][layer].add(one)
        on_pin = {index for index, shape in enumerate(shapes) if any(pin_touches(shape, box) for box in kept_pins)}

        if kind == "cut":
            # Path from the driver's pins to the removed pin, and on it the piece nearest to the new input
            ends = {index for index, shape in enumerate(shapes) if any(pin_touches(shape, box) for box in removed_pins)}
            previous = {index: None for index in anchors}
            queue = collections.deque(anchors)
            while queue:
                index = queue.popleft()
                for other in neighbours[index]:
                    if other not in previous:
                        previous[other] = index
                        queue.append(other)
            reached = [index for index in ends if index in previous]
            added_names = {pin for pin, state, _ in pins[name] if state == "added"}
            if not reached or len(added_names) != 1:
                sys.exit(f"prune_def: cut net {name} has no path to its removed pin, or not one new pin")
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
                dx = max(box[0] - centre[0], 0, centre[0] - box[2])
                dy = max(box[1] - centre[1], 0, centre[1] - box[3])
                return dx + dy

            # The pieces after the cut must all lie on M1 to M4
            last_high = max((position for position, index in enumerate(path)
                             if not set(shapes[index].layers) <= LOW_LAYERS | LOW_VIAS), default=-1)
            choices = [position for position, index in enumerate(path)
                       if position > last_high and shapes[index].layers[0] in BRANCH_LAYERS
                       and len(shapes[index].layers) == 1]
            if not choices:
                sys.exit(f"prune_def: cut net {name} has no piece on M2 to M4 after its last held layer")
            cut = min(choices, key=lambda position: distance(path[position]))
            anchors.add(path[cut])
            layer = shapes[path[cut]].layers[0]
            cuts.append(f"{name} {layer} " + " ".join(str(value) for value in shapes[path[cut]].boxes[layer]))
            print(f"prune_def: {name} cut at {shapes[path[cut]].line.strip()}, "
                  f"{distance(path[cut]) / 1000:.2f} um from the new input")

        # Drop every group of pieces that reaches no anchor, or reaches the anchors through
        # one piece only, until nothing changes. Patches of metal only pad the wire under
        # them and stay with it.
        patches = {index for index, shape in enumerate(shapes) if shape.patch}
        alive = set(range(len(shapes))) - patches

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

        changed = True
        while changed:
            changed = False
            for group in list(groups(alive)):
                if not group & anchors:
                    alive -= group
                    changed = True
            # A via that joins nothing on one of its layers ends the wire there
            for index in sorted(alive - anchors):
                if len(shapes[index].layers) == 3 and any(
                        not (sides[index][layer] & alive) and index not in on_pin
                        for layer in shapes[index].layers[:2]):
                    alive.discard(index)
                    changed = True
            for hinge in sorted(alive):
                for group in groups(alive - {hinge}):
                    if not group & anchors:
                        alive -= group
                        changed = True
        alive |= {index for index in patches if neighbours[index] & alive}
        removed = [shapes[index] for index in range(len(shapes)) if index not in alive]
        high = [shape.line.strip() for shape in removed if not set(shape.layers) <= LOW_LAYERS | LOW_VIAS]
        if high:
            sys.exit(f"prune_def: {name} would lose wire on a held layer: {high[0]}")
        if not removed:
            sys.exit(f"prune_def: {name} lost pins but no wire")
        counts = collections.Counter(shape.layers[-1] for shape in removed)

        report.append(f"{name} {kind} {len(shapes)} {len(alive)} "
                      + (" ".join(f"{layer}:{count}" for layer, count in sorted(counts.items())) or "-"))

        kept = [shapes[index].line for index in sorted(alive)]
        if not kept:
            sys.exit(f"prune_def: {name} keeps no wire")
        first_line = kept[0].replace("NEW ", "+ ROUTED ", 1) if "+ ROUTED" not in kept[0] else kept[0]
        body = [first_line] + [line.replace("+ ROUTED ", "NEW ", 1) for line in kept[1:]]
        body[-1] = body[-1].rstrip("\n") + tail_text if tail_text.strip() == ";" else body[-1]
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
