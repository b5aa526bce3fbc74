#!/usr/bin/env python3
"""Check the clock targets on the tables of the walk through every clock gate."""

import argparse
import csv
import math
import sys
from pathlib import Path

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
GATED_REGISTER_MIN = 0.80
MACROS = 8
SLVT_MAX = 0.32
MODES = ("func", "shift")

SINK_COLUMNS = ("pin", "kind", "branch", "fine_gate", "gates", "arrival_ps")
SINK_KINDS = ("register", "lockup", "latch", "macro", "other")
REGISTER_KINDS = ("register", "lockup")
REGIONAL_COLUMNS = ("gate", "clock_arrival_ps", "enable_slack_ps", "enable_start", "leaf_min_ps",
                    "leaf_max_ps", "leaf_skew_ps", "sinks", "macros", "gclk_load_ff")
FINE_COLUMNS = ("gate", "region", "clock_arrival_ps", "enable_slack_ps", "enable_start", "leaf_min_ps",
                "leaf_max_ps", "leaf_skew_ps", "registers", "macros", "gclk_load_ff")
TEXT_COLUMNS = ("pin", "kind", "branch", "fine_gate", "gate", "region", "enable_start", "class")


def read_table(path, columns, empty_ok=False):
    """Rows of a tab-separated table with figures as floats. A gap or stray text raises ValueError."""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in columns):
            raise ValueError(f"{path}: expected columns {', '.join(columns)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[c] is None or row[c] == "" for c in columns):
                raise ValueError(f"{path}:{line}: expected {len(reader.fieldnames)} fields")
            try:
                fields = {c: row[c] if c in TEXT_COLUMNS else float(row[c]) for c in columns}
            except ValueError:
                fields = {}
            if not fields or not all(math.isfinite(v) for v in fields.values() if isinstance(v, float)):
                raise ValueError(f"{path}:{line}: a figure is not a number")
            rows.append(fields)
    if not rows and not empty_ok:
        raise ValueError(f"{path}: no rows")
    return rows


def read_sinks(path):
    sinks = read_table(path, SINK_COLUMNS)
    for line, sink in enumerate(sinks, start=2):
        if sink["kind"] not in SINK_KINDS:
            raise ValueError(f"{path}:{line}: unknown sink kind {sink['kind']!r}")
        gates = sink["gates"]
        least = (sink["branch"] != "free") + (sink["fine_gate"] != "-")
        if gates != int(gates) or gates < least:
            raise ValueError(f"{path}:{line}: {gates:g} gates do not fit branch and fine gate")
    return sinks


def read_cells(path):
    counts = {}
    for line, row in enumerate(read_table(path, ("class", "count")), start=2):
        if row["count"] != int(row["count"]):
            raise ValueError(f"{path}:{line}: count {row['count']} is not a whole number")
        counts[row["class"]] = int(row["count"])
    for needed in ("rvt", "lvt", "slvt"):
        if needed not in counts:
            raise ValueError(f"{path}: no {needed} count")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--macros", type=int, default=MACROS, help="macros that must sit behind a regional gate")
    args = parser.parse_args()

    failures = []
    results = []

    def judge(name, figure, limit, passed, note=""):
        results.append((name, figure, limit, passed, note))
        if not passed:
            failures.append(name)

    try:
        sinks = {mode: read_sinks(args.reports / f"clock_sinks_{mode}.tsv") for mode in args.modes}
        regional = read_table(args.reports / "regional_gates.tsv", REGIONAL_COLUMNS)
        fine = read_table(args.reports / "fine_gates.tsv", FINE_COLUMNS, empty_ok=True)
        cells = read_cells(args.reports / "cell_mix.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Tables agree on the gates
    regions = {g["gate"] for g in regional}
    fine_names = {g["gate"] for g in fine}
    strays = [g["gate"] for g in fine if g["region"] != "free" and g["region"] not in regions]
    strays += [s["pin"] for mode in args.modes for s in sinks[mode]
               if (s["branch"] != "free" and s["branch"] not in regions)
               or (s["fine_gate"] != "-" and s["fine_gate"] not in fine_names)]
    if strays:
        print(f"FAIL: {strays[0]} names a gate missing from the gate tables")
        return 1

    # Insertion and skew, macro clock pins included
    for mode in args.modes:
        timed = [s for s in sinks[mode] if s["kind"] != "other"]
        latest = max(timed, key=lambda s: s["arrival_ps"])
        skew = latest["arrival_ps"] - min(s["arrival_ps"] for s in timed)
        judge(f"insertion_{mode}", f"{latest['arrival_ps']:.1f} ps", f"limit {INSERTION_MAX_PS:.0f} ps",
              latest["arrival_ps"] <= INSERTION_MAX_PS, latest["pin"])
        judge(f"skew_{mode}", f"{skew:.1f} ps", f"limit {SKEW_MAX_PS:.0f} ps", skew <= SKEW_MAX_PS)
        others = [s for s in sinks[mode] if s["kind"] == "other"]
        judge(f"other_loads_{mode}", f"{len(others)}", "limit 0", not others, others[0]["pin"] if others else "")

    # Share behind the regional gates
    first = sinks[args.modes[0]]
    registers = [s for s in first if s["kind"] in REGISTER_KINDS]
    gated = [s for s in registers if s["branch"] != "free"]
    share = len(gated) / len(registers) if registers else 0.0
    judge("gated_registers", f"{share:.1%}", f"limit {GATED_REGISTER_MIN:.0%}", share >= GATED_REGISTER_MIN,
          f"{len(gated)} of {len(registers)}")
    macros = [s for s in first if s["kind"] == "macro"]
    gated_macros = [s for s in macros if s["branch"] != "free"]
    judge("gated_macros", f"{len(gated_macros)}", f"of {args.macros}",
          len(macros) == args.macros and len(gated_macros) == args.macros)

    # Enables of the regional and fine gates
    for name, gates in (("regional_enable", regional), ("fine_enable", fine)):
        if gates:
            worst = min(gates, key=lambda g: g["enable_slack_ps"])
            judge(name, f"{worst['enable_slack_ps']:.1f} ps", "above 0 ps", worst["enable_slack_ps"] > 0.0,
                  f"worst {worst['gate']} from {worst['enable_start']}, {len(gates)} in all")
        else:
            judge(name, "-", "above 0 ps", True, "no gates")

    # Threshold voltage mix
    logic = sum(cells.get(c, 0) for c in ("rvt", "lvt", "slvt", "other"))
    slvt = cells["slvt"] / logic if logic else 1.0
    judge("slvt_share", f"{slvt:.1%}", f"limit {SLVT_MAX:.0%}", logic > 0 and slvt <= SLVT_MAX)

    for name, figure, limit, passed, note in results:
        state = "pass" if passed else "FAIL"
        print(f"{state:4}  {name:18} {figure:>9}  {limit:12}  {note}".rstrip())
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
