#!/usr/bin/env python3
"""Windows held by sign-off's DRC draws, and the signal wires in every window that no draw held.

Each draw is the drc folder of one sign-off run (``--only drc --seed N``). The die is cut into a grid of windows, and a
clip (windowN.gds) is placed on it by the centre of the layers that it cuts. Signal wires are the routed segments of the DEF's
regular nets. Fails if a folder holds no window, a clip is off the grid, or the DEF has no routed wire.
"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db

def window_boxes(folder, die_width, die_height, columns, rows):
    """Tile of each clip: the centre of the layers that the clip cuts in both directions, on the die's grid."""
    tile_width = die_width / columns
    tile_height = die_height / rows
    boxes = []
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        raise ValueError(f"{folder}: no window clips")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        union = None
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() < 1.5 * tile_width and box.height() < 1.5 * tile_height:
                union = box if union is None else union + box
        if union is None:
            raise ValueError(f"{clip}: no layer is cut to a window")

        # The tile that the clip covers most; it must cover at least half of it each way.
        def best(low, high, size, count):
            spans = [(min(high, (index + 1) * size) - max(low, index * size), index) for index in range(count)]
            span, index = max(spans)
            return index, span / size

        column, width_share = best(union.left, union.right, tile_width, columns)
        row, height_share = best(union.bottom, union.top, tile_height, rows)
        if width_share < 0.5 or height_share < 0.5:
            raise ValueError(f"{clip}: box {union} covers no tile of {tile_width:.2f} by {tile_height:.2f} um")
        boxes.append((column, row))
    return boxes


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        raise ValueError(f"{folder}: no violations.txt")
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                counts[line.split()[0]] += 1
    return counts


def wire_counts(def_path, tile_width, tile_height):
    """Routed segments of regular nets by window, counting a segment in every window that it crosses."""
    counts = Counter()
    units = None
    in_nets = False
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets or ("ROUTED" not in line and "NEW" not in line):
                continue
            previous = None
            for x_text, y_text in point.findall(line):
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None:
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    for column in range(int(x0 / units // tile_width), int(x1 / units // tile_width) + 1):
                        for row in range(int(y0 / units // tile_height), int(y1 / units // tile_height) + 1):
                            counts[(column, row)] += 1
                previous = (x, y)
    if units is None or not counts:
        raise ValueError(f"{def_path}: no routed wires")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="SEED=FOLDER",
                        help="a draw's seed and its sign-off drc folder")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="in um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    args = parser.parse_args()

    try:
        tile_width = args.die[0] / args.columns
        tile_height = args.die[1] / args.rows
        wires = wire_counts(args.def_path, tile_width, tile_height)
        draws = []
        for entry in args.draw:
            seed, _, folder = entry.partition("=")
            draws.append((seed, window_boxes(folder, *args.die, args.columns, args.rows), markers(folder)))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    every = {(column, row) for column in range(args.columns) for row in range(args.rows)}
    held = set()
    print("seed   windows  new  markers by rule")
    for seed, boxes, found in draws:
        outside = set(boxes) - every
        if outside:
            print(f"FAIL: draw {seed} holds windows outside the die: {sorted(outside)[:3]}")
            return 1
        new = set(boxes) - held
        held |= set(boxes)
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "none"
        print(f"{seed:6} {len(boxes):7} {len(new):4}  {rules}")
    never = sorted(every - held, key=lambda box: (wires.get(box, 0), box))
    print(f"{len(held)} of {len(every)} windows held by {len(draws)} draws; {len(never)} never held")
    print("window (column, row: lower left x, y um)   signal wire segments")
    for column, row in never:
        print(f"  {column:2}, {row:2}: {column * tile_width:6.1f}, {row * tile_height:6.1f}            {wires.get((column, row), 0)}")
    empty = sum(1 for box in never if wires.get(box, 0) == 0)
    print(f"never held: {empty} without a signal wire, {len(never) - empty} with wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
