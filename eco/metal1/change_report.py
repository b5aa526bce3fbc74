#!/usr/bin/env python3
"""What the metal-only change drew: nets and their layers, masks, and the DRC windows that it touches.

Compares the start DEF with the final DEF net by net. Every net outside the change must keep its wiring
exactly, or the script fails. With --drc, the sign-off DRC folder's window clips are read, and each touched
10 um window is marked as checked or not.
"""

import argparse
import collections
import math
import pathlib
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 80, "M9": 80}
VIA = re.compile(r"^VIA(\d)(\d)$")
WINDOW_UM = 10.0


def entries(path, section):
    """Each net's wiring as a set of normalized paths, from the NETS or SPECIALNETS section."""
    text = path.read_text()
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    nets = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        paths = set()
        for line in entry.splitlines():
            line = line.strip().rstrip(";").strip()
            for marker in ("+ ROUTED ", "+ FIXED ", "+ SHIELD ", "NEW "):
                if line.startswith(marker):
                    paths.add(line[len(marker):].strip())
        nets[name] = paths
    return nets


def masks_of(path):
    """Masks that one wiring path draws on, and its box in database units."""
    words = path.replace("(", " ").replace(")", " ").split()
    layer = words[0]
    numbers = []
    rest = []
    for word in words[1:]:
        if re.fullmatch(r"-?\d+|\*", word) and not rest:
            numbers.append(word)
        else:
            rest.append(word)
    x0, y0 = int(numbers[0]), int(numbers[1])
    if len(numbers) >= 4:
        x1 = x0 if numbers[2] == "*" else int(numbers[2])
        y1 = y0 if numbers[3] == "*" else int(numbers[3])
    else:
        x1, y1 = x0, y0
    half = WIDTH.get(layer, 40) // 2
    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    if rest and VIA.match(rest[0]):
        low, high = VIA.match(rest[0]).groups()
        return [f"M{low}", f"V{low}", f"M{high}"], box
    return [layer], box


def read_windows(folder):
    """Each DRC window clip's area: where its metal layers, each clipped across or along, overlap."""
    import klayout.db as db
    windows = []
    clips = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[len("window"):]))
    if not clips:
        sys.exit(f"change_report: {folder} holds no DRC window clips")
    for gds in clips:
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        boxes = []
        for layer in (20, 30, 40, 50):
            index = layout.find_layer(layer, 0)
            if index is not None:
                boxes.append(db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu))
        if len(boxes) < 2:
            sys.exit(f"change_report: {gds.name} has too few metal layers to place it")
        box = boxes[0]
        for other in boxes[1:]:
            box = box & other
        windows.append((gds.stem, box.left * 1000, box.bottom * 1000, box.right * 1000, box.top * 1000))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=pathlib.Path)
    parser.add_argument("final", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path, help="the edit's list of changed nets and their kinds")
    parser.add_argument("--drc", type=pathlib.Path, help="sign-off's DRC folder with its window clips")
    arguments = parser.parse_args()

    kinds = dict(line.split() for line in arguments.nets.read_text().splitlines()
                 if line.strip() and not line.startswith("#"))
    before = entries(arguments.start, "NETS")
    after = entries(arguments.final, "NETS")
    special_before = entries(arguments.start, "SPECIALNETS")
    special_after = entries(arguments.final, "SPECIALNETS")

    problems = []
    for name in sorted(set(before) | set(after)):
        if name not in kinds and before.get(name) != after.get(name):
            problems.append(f"net {name} is not in the change, but its wiring differs")
    for name in sorted(set(special_before) | set(special_after)):
        if special_before.get(name) != special_after.get(name):
            problems.append(f"special net {name} differs")
    for name in kinds:
        if name not in after:
            problems.append(f"changed net {name} is missing from the final DEF")
    if problems:
        print("\n".join(problems))
        sys.exit("change_report: the final DEF changes more than the change")

    print("# Nets of the change: kind, layers of the wiring before and after, paths removed and added by mask")
    masks = collections.Counter()
    boxes = []
    for name, kind in kinds.items():
        old = before.get(name, set())
        new = after[name]
        removed = old - new
        added = new - old
        removed_masks = collections.Counter()
        added_masks = collections.Counter()
        for path in removed:
            layers, box = masks_of(path)
            removed_masks.update(layers)
            boxes.append(box)
        for path in added:
            layers, box = masks_of(path)
            added_masks.update(layers)
            boxes.append(box)
        masks.update(removed_masks)
        masks.update(added_masks)

        def layers(paths):
            found = set()
            for path in paths:
                found.update(layer for layer in masks_of(path)[0] if layer.startswith("M"))
            return ",".join(sorted(found)) or "-"

        def counts(counter):
            return " ".join(f"{layer}:{count}" for layer, count in sorted(counter.items())) or "-"

        print(f"{name:<22} {kind:<4} before {layers(old):<18} after {layers(new):<18} "
              f"removed {counts(removed_masks):<30} added {counts(added_masks)}")

    order = sorted(masks, key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print(f"\nmasks changed: {len(masks)} ({', '.join(order)})")
    held = [layer for layer in masks if int(layer[1:]) >= 5 or layer in ("V4",)]
    if held:
        sys.exit(f"change_report: held masks changed: {', '.join(held)}")

    # 10 um squares from the die's origin that the changed wiring reaches, and the sampled DRC windows
    touched = collections.Counter()
    for x0, y0, x1, y1 in boxes:
        touched[(int((x0 + x1) / 2000 // WINDOW_UM), int((y0 + y1) / 2000 // WINDOW_UM))] += 1
    windows = read_windows(arguments.drc) if arguments.drc else []

    def inside(box, window):
        _, left, bottom, right, top = window
        return left <= box[0] and box[2] <= right and bottom <= box[1] and box[3] <= top

    print(f"\nchanged paths: {len(boxes)}, in {len(touched)} squares of 10 um")
    for (column, row), count in sorted(touched.items()):
        members = [box for box in boxes if (int((box[0] + box[2]) / 2000 // WINDOW_UM),
                                            int((box[1] + box[3]) / 2000 // WINDOW_UM)) == (column, row)]
        held = {window[0] for box in members for window in windows if inside(box, window)}
        covered = sum(any(inside(box, window) for window in windows) for box in members)
        state = (f"{covered} of {count} paths inside sampled windows {', '.join(sorted(held)) or '-'}"
                 if windows else "no DRC run given")
        print(f"  x {column * WINDOW_UM:3.0f}-{column * WINDOW_UM + WINDOW_UM:3.0f} um, "
              f"y {row * WINDOW_UM:3.0f}-{row * WINDOW_UM + WINDOW_UM:3.0f} um: {count} paths, {state}")
    if windows:
        covered = sum(any(inside(box, window) for window in windows) for box in boxes)
        print(f"paths inside the sign-off DRC sample ({len(windows)} windows): {covered} of {len(boxes)}")


if __name__ == "__main__":
    main()
