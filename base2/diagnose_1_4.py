#!/usr/bin/env python3
"""Run the settling edge cases of release 2.0's bench on the 1.4 sources, which must fail, and on 2.0's.

Usage: diagnose_1_4.py OLD_SRC NEW_SRC WORK

OLD_SRC and NEW_SRC hold rtl/ and tb/ (the patched copies of 1.4 and 2.0). The bench of NEW_SRC runs on both RTLs.
The simulator command comes from SIMULATE, with {top}, {seed}, {timescale}, {files} and {plusargs}, as for
scripts/bench.py. The 1.4 sources must fail the upper edge, and only it: with the tick counter running in exactly
2 of the 16 phases at each SETTLE_TIME, and after a core reset. The 2.0 sources must pass every case.
"""

import os
import pathlib
import re
import shlex
import subprocess
import sys

LENGTHS = ("1", "2", "32")
LINE = re.compile(r"^settle edge: (.*): expected (.*), seen (.*?)(, FAIL)?$")
CASE = re.compile(r"^L (\d+), (after core reset|after idle gap|counter running), phase (\d+), settling ended in cycle "
                  r"(\d+), source \d+, (lower|upper) edge in cycle (\d+)$")
SWEEP = re.compile(r"^settle_end_lowering.*, L (\d+), after core reset, 1002 in cycle (\d+)$")


def simulate(rtl, bench, log):
    template = os.environ.get("SIMULATE", "")
    if "{seed}" not in template:
        sys.exit("diagnose: SIMULATE must hold the simulator command")
    files = [f"+incdir+{bench}", *sorted(str(path) for path in rtl.glob("*.sv")),
             *sorted(str(path) for path in (rtl / "sim").glob("*.sv")), str(bench / "rab_ref_model.sv"),
             str(bench / "rab_tb.sv")]
    command = template.format(top="rab_tb", seed=1, timescale="1ns/1ps", files=" ".join(files),
                              plusargs=" ".join(shlex.quote(word) for word in ("+test=settle_edges", "+period_ns=0.842")))
    result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    cases = []
    for line in lines:
        match = LINE.match(line)
        if match:
            cases.append((match.group(1), match.group(2), match.group(3), bool(match.group(4))))
    return passed, cases


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old, new, work = (pathlib.Path(argument).resolve() for argument in sys.argv[1:])
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    old_passed, old_cases = simulate(old / "rtl", new / "tb", work / "settle_edges_1_4.log")
    new_passed, new_cases = simulate(new / "rtl", new / "tb", work / "settle_edges_2_0.log")
    for name, cases in (("1.4", old_cases), ("2.0", new_cases)):
        if len(cases) < 200:
            problems.append(f"{name}: only {len(cases)} case lines, the run did not finish")

    # Failures on 1.4
    running = {length: set() for length in LENGTHS}
    after_reset = set()
    print("Failing cases on the 1.4 sources (bench of 2.0):")
    for case, expected, seen, failed in old_cases:
        if not failed:
            continue
        print(f"  {case}: expected {expected}, seen {seen}")
        match = CASE.match(case)
        sweep = SWEEP.match(case)
        if match:
            length, start, phase, _, edge, _ = match.groups()
            if edge != "upper":
                problems.append(f"1.4 fails a lower edge: {case}")
            elif start == "counter running":
                running.setdefault(length, set()).add(int(phase))
            elif start == "after core reset":
                after_reset.add(length)
        elif sweep:
            if int(sweep.group(2)) <= 16 * int(sweep.group(1)) - 2:
                problems.append(f"1.4 fails the sweep below the edge: {case}")
        else:
            problems.append(f"unparsed case line: {case}")
    if old_passed:
        problems.append("the 1.4 sources pass the settling edge cases")
    for length in LENGTHS:
        print(f"  L {length}: counter running, upper edge fails in {len(running[length])} of 16 phases "
              f"({', '.join(str(phase) for phase in sorted(running[length])) or 'none'}); after core reset "
              f"{'fails' if length in after_reset else 'passes'}")
        if len(running[length]) != 2:
            problems.append(f"L {length}: upper edge fails in {len(running[length])} running phases, expected 2")
        if length not in after_reset:
            problems.append(f"L {length}: the upper edge after a core reset passes on 1.4")

    # 2.0
    new_failed = [case for case, _, _, failed in new_cases if failed]
    print(f"2.0 sources: {len(new_cases)} cases, {len(new_failed)} failed, {'BENCH PASS' if new_passed else 'BENCH FAIL'}")
    if new_failed or not new_passed:
        problems.append(f"the 2.0 sources fail {len(new_failed)} cases")

    for problem in problems:
        print(f"diagnose: {problem}")
    print("diagnose: FAILED" if problems else "diagnose: as expected, 1.4 fails the upper edge and 2.0 passes")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
