#!/usr/bin/env python3
"""Which of sign-off's DRC windows the metal-only changes of 1.3 and 1.4 touch, and which DRC draws held them.

Sign-off's DRC cuts the die into a grid of windows (23 by 17 here, 9.80 by 9.78 um) and checks a seeded draw of
them. A window is touched by a change when a wiring path that the change removed or added lies in it. Each
draw's folder holds one clip per checked window; the clip's metal gives its place on the grid. The report lists
every touched window with the draws that held it, and the windows that no draw held. With --require-all the
script fails while any touched window is unheld.
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "metal1"))
import change_report as change  # noqa: E402


def die_size(path):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", path.read_text()[:200000])
    if not match:
        sys.exit(f"drc_draws: no DIEAREA in {path}")
    x0, y0, x1, y1 = map(int, match.groups())
    return x1 - x0, y1 - y0


def touched_windows(start, final, nets, grid):
    """Window (column, row) -> number of changed paths, for one change"""
    kinds = dict(line.split()[:2] for line in nets.read_text().splitlines() if line.strip() and not line.startswith("#"))
    before = change.entries(start, "NETS")
    after = change.entries(final, "NETS")
    windows = collections.Counter()
    for name in kinds:
        if name not in after:
            sys.exit(f"drc_draws: changed net {name} is not in {final}")
        for path in before.get(name, set()) ^ after[name]:
            _, box = change.masks_of(path)
            windows[grid((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)] += 1
    if not windows:
        sys.exit(f"drc_draws: no changed path between {start} and {final}")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_DEF", "FINAL_DEF", "NETS"), help="a change and its list of nets")
    parser.add_argument("--draw", nargs=2, action="append", default=[], metavar=("NAME", "DRC_FOLDER"),
                        help="a sign-off DRC folder (its window clips) and a name for the draw")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=17)
    parser.add_argument("--require-all", action="store_true")
    arguments = parser.parse_args()

    width, height = die_size(pathlib.Path(arguments.change[-1][2]))
    pitch_x = width / arguments.columns
    pitch_y = height / arguments.rows

    def grid(x, y):
        return (min(int(x // pitch_x), arguments.columns - 1), min(int(y // pitch_y), arguments.rows - 1))

    touched = {}
    for name, start, final, nets in arguments.change:
        touched[name] = touched_windows(pathlib.Path(start), pathlib.Path(final), pathlib.Path(nets), grid)

    held = collections.defaultdict(list)
    for name, folder in arguments.draw:
        clips = change.read_windows(pathlib.Path(folder))
        for _, left, bottom, right, top in clips:
            held[grid((left + right) / 2, (bottom + top) / 2)].append(name)
        print(f"# draw {name}: {len(clips)} windows ({folder})")

    every = sorted(set().union(*[set(windows) for windows in touched.values()]))
    print(f"# window pitch {pitch_x / 1000:.3f} by {pitch_y / 1000:.3f} um; column, row, place in um, changed paths"
          " by change, draws that held it")
    for column, row in every:
        paths = " ".join(f"{name}:{touched[name].get((column, row), 0)}" for name in touched)
        draws = ", ".join(held.get((column, row), [])) or "none"
        print(f"{column:>3} {row:>3}  x {column * pitch_x / 1000:6.1f}-{(column + 1) * pitch_x / 1000:6.1f}"
              f"  y {row * pitch_y / 1000:6.1f}-{(row + 1) * pitch_y / 1000:6.1f}  {paths:<22} {draws}")
    unheld = [window for window in every if window not in held]
    print(f"touched windows: {len(every)}, held by a draw: {len(every) - len(unheld)}, never held: {len(unheld)}")
    if arguments.require_all and unheld:
        sys.exit(f"drc_draws: {len(unheld)} touched windows were in no draw")


if __name__ == "__main__":
    main()
