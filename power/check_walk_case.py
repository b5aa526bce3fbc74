#!/usr/bin/env python3
"""Check the two-gate case: the walk finds the register behind both gates, and the targets fail on it."""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

from check_clock_targets import INSERTION_MAX_PS, read_sinks

REGION = "u_region_gate"
FINE = "u_fine_gate"
DEEP = "u_fine_reg/CLK"
SHALLOW = "u_region_reg/CLK"
CHECKER = Path(__file__).with_name("check_clock_targets.py")


def read_repeater_walk(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in ("pin", "branch", "arrival_ps")):
            raise ValueError(f"{path}: expected columns pin, branch, arrival_ps")
        try:
            return {row["pin"]: float(row["arrival_ps"]) for row in reader}
        except (TypeError, ValueError):
            raise ValueError(f"{path}: an arrival is not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    args = parser.parse_args()

    try:
        sinks = {s["pin"]: s for s in read_sinks(args.reports / "clock_sinks_func.tsv")}
        repeater_walk = read_repeater_walk(args.reports / "clock_sinks_repeater_func.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # The targets on the full walk, which must fail on insertion and nothing else
    run = subprocess.run([sys.executable, str(CHECKER), "--reports", str(args.reports), "--modes", "func",
                          "--macros", "0"], capture_output=True, text=True)
    print(run.stdout + run.stderr, end="")
    failed = [line.split() for line in run.stdout.splitlines() if line.startswith("FAIL")]

    deep = sinks.get(DEEP, {})
    shallow = sinks.get(SHALLOW, {})
    expectations = [
        (f"{DEEP} behind {REGION} and {FINE}, 2 gates",
         (deep.get("branch"), deep.get("fine_gate"), deep.get("gates")) == (REGION, FINE, 2)),
        (f"{SHALLOW} behind {REGION} alone, 1 gate",
         (shallow.get("branch"), shallow.get("fine_gate"), shallow.get("gates")) == (REGION, "-", 1)),
        (f"repeater-only walk lists {SHALLOW} and misses {DEEP}",
         SHALLOW in repeater_walk and DEEP not in repeater_walk),
        (f"repeater-only walk stays within {INSERTION_MAX_PS:.0f} ps",
         bool(repeater_walk) and max(repeater_walk.values()) <= INSERTION_MAX_PS),
        (f"targets fail on insertion_func at {DEEP} alone",
         run.returncode == 1 and len(failed) == 1 and failed[0][1] == "insertion_func" and failed[0][-1] == DEEP),
    ]
    for name, passed in expectations:
        print(f"{'pass' if passed else 'FAIL':4}  case: {name}")
    failures = sum(1 for _, passed in expectations if not passed)
    print(f"{len(expectations) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
