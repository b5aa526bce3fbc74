#!/usr/bin/env python3
"""Print the regional gate report and fail on a gate whose enable misses."""

import argparse
import csv
import sys
from pathlib import Path

GATES = 6
GATE_LOAD_MAX_FF = 80.0
COLUMNS = ("gate", "clock_arrival_ps", "enable_slack_ps", "leaf_min_ps", "leaf_max_ps",
           "leaf_skew_ps", "sinks", "macros", "gclk_load_ff")
HEADINGS = ("Gate", "Clock arrival (ps)", "Enable slack (ps)", "Leaf skew (ps)",
            "Leaf arrival (ps)", "Sinks", "Macros", "Load (fF)")


def read_gates(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in COLUMNS):
            raise ValueError(f"{path}: expected columns {', '.join(COLUMNS)}")
        with_start = "enable_start" in reader.fieldnames
        gates = []
        for line, row in enumerate(reader, start=2):
            try:
                gate = {c: row[c] if c == "gate" else float(row[c]) for c in COLUMNS}
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: a figure is not a number")
            if with_start:
                if not row["enable_start"]:
                    raise ValueError(f"{path}:{line}: no enable start")
                gate["enable_start"] = row["enable_start"]
            gates.append(gate)
    return gates, with_start


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(rows[0], widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/rab/reports", type=Path)
    args = parser.parse_args()

    try:
        gates, with_start = read_gates(args.reports / "regional_gates.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    rows = [HEADINGS[:3] + ("Enable start",) + HEADINGS[3:] if with_start else HEADINGS]
    for g in gates:
        row = [g["gate"], f"{g['clock_arrival_ps']:.1f}", f"{g['enable_slack_ps']:.1f}",
               f"{g['leaf_skew_ps']:.1f}", f"{g['leaf_min_ps']:.1f} to {g['leaf_max_ps']:.1f}",
               f"{g['sinks']:.0f}", f"{g['macros']:.0f}", f"{g['gclk_load_ff']:.1f}"]
        if with_start:
            row.insert(3, g["enable_start"])
        rows.append(row)
    print(table(rows))

    failures = 0
    if len(gates) != GATES:
        print(f"FAIL: {len(gates)} regional gates, expected {GATES}")
        failures += 1
    for g in gates:
        if g["enable_slack_ps"] <= 0.0:
            print(f"FAIL: {g['gate']} enable misses by {-g['enable_slack_ps']:.1f} ps")
            failures += 1
        if g["gclk_load_ff"] > GATE_LOAD_MAX_FF:
            print(f"FAIL: {g['gate']} drives {g['gclk_load_ff']:.1f} fF and must be cloned")
            failures += 1
    print(f"{2 * len(gates) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
