#!/usr/bin/env python3
"""Run every testbench run of design.json in the simulator and judge it as sign-off does.

The simulator command comes from the environment (SIMULATE), with {top}, {seed}, {timescale}, {files} and
{plusargs} filled in.
A run passes when it exits 0, prints no BENCH FAIL and ends on BENCH PASS.
"""

import json
import os
import pathlib
import shlex
import subprocess
import sys


def main():
    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design.get("bench")
    if not bench:
        sys.exit("bench: design.json has no bench")
    period_ns = design["clocks"][0]["period_ns"]
    files = [*bench.get("files", [])]
    rtl = design.get("files", []) + sorted(path.as_posix() for path in pathlib.Path("rtl/sim").glob("*.sv"))
    words = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    template = os.environ["SIMULATE"]
    logs = pathlib.Path("build/bench")
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    for index, plusargs in enumerate(bench.get("plusargs") or [""]):
        arguments = shlex.split(plusargs) + [f"+period_ns={period_ns}"]
        command = template.format(top=bench["top"], seed=1 + index, timescale=bench.get("timescale", "1ns/1ps"),
                                  files=" ".join(words + rtl + files),
                                  plusargs=" ".join(shlex.quote(word) for word in arguments))
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = logs / f"{name}.log"
        result = subprocess.run(command, shell=True, capture_output=True, text=True,
                                timeout=bench.get("seconds", 60) * 10)
        log.write_text(result.stdout + result.stderr)
        lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        passed = (result.returncode == 0 and "BENCH FAIL" not in result.stdout
                  and bool(lines) and lines[-1] == "BENCH PASS")
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  {name}  ({log})")
    print(f"{len(bench.get('plusargs') or ['']) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
