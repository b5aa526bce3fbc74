#!/usr/bin/env python3
"""Print the regional and fine gate report and fail on a gate whose enable misses."""

import argparse
import sys
from pathlib import Path

from check_clock_targets import (FINE_COLUMNS, REGIONAL_COLUMNS, REGISTER_KINDS, read_sinks,
                                 read_table)

GATES = 6
GATE_LOAD_MAX_FF = 80.0


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(rows[0], widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--gates", type=int, default=GATES, help="regional gates expected")
    args = parser.parse_args()

    try:
        regional = read_table(args.reports / "regional_gates.tsv", REGIONAL_COLUMNS)
        fine = read_table(args.reports / "fine_gates.tsv", FINE_COLUMNS, empty_ok=True)
        sinks = read_sinks(args.reports / "clock_sinks_func.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Regional gates
    rows = [("Gate", "Clock arrival (ps)", "Enable slack (ps)", "Enable start", "Leaf skew (ps)",
             "Leaf arrival (ps)", "Sinks", "Macros", "Load (fF)")]
    for g in regional:
        rows.append((g["gate"], f"{g['clock_arrival_ps']:.1f}", f"{g['enable_slack_ps']:.1f}", g["enable_start"],
                     f"{g['leaf_skew_ps']:.1f}", f"{g['leaf_min_ps']:.1f} to {g['leaf_max_ps']:.1f}",
                     f"{g['sinks']:.0f}", f"{g['macros']:.0f}", f"{g['gclk_load_ff']:.1f}"))
    print(table(rows))

    # Fine gates by region
    rows = [("Region", "Fine gates", "Registers behind them", "Worst enable slack (ps)", "Enable start")]
    for region in [g["gate"] for g in regional] + ["free"]:
        gates = [g for g in fine if g["region"] == region]
        behind = sum(1 for s in sinks if s["branch"] == region and s["fine_gate"] != "-"
                     and s["kind"] in REGISTER_KINDS)
        worst = min(gates, key=lambda g: g["enable_slack_ps"]) if gates else None
        rows.append((region, len(gates), behind, f"{worst['enable_slack_ps']:.1f}" if worst else "-",
                     worst["enable_start"] if worst else "-"))
    print()
    print(table(rows))

    # Fine gates
    print()
    if fine:
        rows = [("Fine gate", "Region", "Clock arrival (ps)", "Enable slack (ps)", "Enable start",
                 "Leaf skew (ps)", "Leaf arrival (ps)", "Registers", "Macros", "Load (fF)")]
        for g in fine:
            rows.append((g["gate"], g["region"], f"{g['clock_arrival_ps']:.1f}", f"{g['enable_slack_ps']:.1f}",
                         g["enable_start"], f"{g['leaf_skew_ps']:.1f}",
                         f"{g['leaf_min_ps']:.1f} to {g['leaf_max_ps']:.1f}", f"{g['registers']:.0f}",
                         f"{g['macros']:.0f}", f"{g['gclk_load_ff']:.1f}"))
        print(table(rows))
    else:
        print("No fine gates below the regional gates or on the free branch.")

    checks = 1
    failures = 0
    if len(regional) != args.gates:
        print(f"FAIL: {len(regional)} regional gates, expected {args.gates}")
        failures += 1
    for g in regional + fine:
        checks += 2
        if g["enable_slack_ps"] <= 0.0:
            print(f"FAIL: {g['gate']} enable misses by {-g['enable_slack_ps']:.1f} ps from {g['enable_start']}")
            failures += 1
        if g["gclk_load_ff"] > GATE_LOAD_MAX_FF:
            print(f"FAIL: {g['gate']} drives {g['gclk_load_ff']:.1f} fF and must be cloned")
            failures += 1
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
