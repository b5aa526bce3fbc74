#!/usr/bin/env python3
"""Check that the walk through every gate gives release 2.0's clock figures on the 2.0 layout."""

import argparse
import sys
from pathlib import Path

from check_clock_targets import FINE_COLUMNS, REGISTER_KINDS, read_sinks, read_table

# Release 2.0's signed-off gate report, to the digit it shows
EXPECTED = {
    "registers": "8765",
    "gated_registers": "92.5%",
    "macros": "8",
    "gated_macros": "8",
    "insertion_func": "314.3",
    "insertion_shift": "330.7",
    "skew_func": "58.0",
    "skew_shift": "57.9",
    "fine_gates": "0",
}


def figures(reports):
    found = {}
    for mode in ("func", "shift"):
        arrivals = [s["arrival_ps"] for s in read_sinks(reports / f"clock_sinks_{mode}.tsv") if s["kind"] != "other"]
        found[f"insertion_{mode}"] = f"{max(arrivals):.1f}"
        found[f"skew_{mode}"] = f"{max(arrivals) - min(arrivals):.1f}"

    sinks = read_sinks(reports / "clock_sinks_func.tsv")
    registers = [s for s in sinks if s["kind"] in REGISTER_KINDS]
    gated = [s for s in registers if s["branch"] != "free"]
    macros = [s for s in sinks if s["kind"] == "macro"]
    found["registers"] = f"{len(registers)}"
    found["gated_registers"] = f"{len(gated) / len(registers):.1%}"
    found["macros"] = f"{len(macros)}"
    found["gated_macros"] = f"{sum(1 for s in macros if s['branch'] != 'free')}"
    found["fine_gates"] = f"{len(read_table(reports / 'fine_gates.tsv', FINE_COLUMNS, empty_ok=True))}"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    args = parser.parse_args()

    try:
        found = figures(args.reports)
    except (OSError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = 0
    for name, expected in EXPECTED.items():
        passed = found[name] == expected
        failures += not passed
        print(f"{'pass' if passed else 'FAIL':4}  {name:16} {found[name]:>8}  release 2.0 {expected}")
    print(f"{len(EXPECTED) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
