#!/usr/bin/env python3
"""Check the clock targets on the sink and cell reports of the routed design."""

import argparse
import csv
import sys
from pathlib import Path

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
GATED_REGISTER_MIN = 0.80
MACROS = 8
SLVT_MAX = 0.32
MODES = ("func", "shift")


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in columns):
            raise ValueError(f"{path}: expected columns {', '.join(columns)}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_sinks(path):
    sinks = []
    for line, row in enumerate(read_table(path, ("pin", "kind", "branch", "arrival_ps")), start=2):
        if row["kind"] not in ("register", "macro"):
            raise ValueError(f"{path}:{line}: unknown sink kind {row['kind']!r}")
        try:
            arrival = float(row["arrival_ps"])
        except (TypeError, ValueError):
            raise ValueError(f"{path}:{line}: arrival {row['arrival_ps']!r} is not a number")
        sinks.append((row["pin"], row["kind"], row["branch"], arrival))
    return sinks


def read_cells(path):
    counts = {}
    for line, row in enumerate(read_table(path, ("class", "count")), start=2):
        try:
            counts[row["class"]] = int(row["count"])
        except (TypeError, ValueError):
            raise ValueError(f"{path}:{line}: count {row['count']!r} is not a whole number")
    for needed in ("rvt", "lvt", "slvt"):
        if needed not in counts:
            raise ValueError(f"{path}: no {needed} count")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/rab/reports", type=Path)
    args = parser.parse_args()

    failures = []
    results = []

    def judge(name, value, limit, passed, unit=""):
        results.append((name, value, limit, passed, unit))
        if not passed:
            failures.append(name)

    try:
        sinks = {mode: read_sinks(args.reports / f"clock_sinks_{mode}.tsv") for mode in MODES}
        cells = read_cells(args.reports / "cell_mix.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Insertion and skew, macro clock pins included
    for mode in MODES:
        arrivals = [arrival for _, _, _, arrival in sinks[mode]]
        latest = max(arrivals)
        skew = latest - min(arrivals)
        judge(f"insertion_{mode}", latest, INSERTION_MAX_PS, latest <= INSERTION_MAX_PS, " ps")
        judge(f"skew_{mode}", skew, SKEW_MAX_PS, skew <= SKEW_MAX_PS, " ps")

    # Share behind the regional gates
    registers = [s for s in sinks["func"] if s[1] == "register"]
    gated = [s for s in registers if s[2] != "free"]
    share = len(gated) / len(registers) if registers else 0.0
    judge("gated_registers", share, GATED_REGISTER_MIN, share >= GATED_REGISTER_MIN)
    macros = [s for s in sinks["func"] if s[1] == "macro"]
    gated_macros = [s for s in macros if s[2] != "free"]
    judge("gated_macros", len(gated_macros), MACROS, len(macros) == MACROS and len(gated_macros) == MACROS)

    # Threshold voltage mix
    logic = sum(cells.get(c, 0) for c in ("rvt", "lvt", "slvt", "other"))
    slvt = cells["slvt"] / logic if logic else 1.0
    judge("slvt_share", slvt, SLVT_MAX, logic > 0 and slvt <= SLVT_MAX)

    for name, value, limit, passed, unit in results:
        state = "pass" if passed else "FAIL"
        if isinstance(value, float) and value <= 1.0 and not unit:
            print(f"{state:4}  {name:18} {value:8.1%}  limit {limit:.0%}")
        elif isinstance(value, float):
            print(f"{state:4}  {name:18} {value:8.1f}{unit}  limit {limit:.0f}{unit}")
        else:
            print(f"{state:4}  {name:18} {value:8}  of {limit}")
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
