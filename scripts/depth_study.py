#!/usr/bin/env python3
"""Write-queue depth study: the spray workload and the cut-through run at several WQ_DEPTH values."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

import bench_verilator as bench

ROOT = bench.ROOT
DEPTH_BUILD = ROOT / "build" / "depth"
DEFAULT = re.compile(r"(parameter\s+int\s+WQ_DEPTH\s*=\s*)(\d+)")
RUNS = ["+test=workload", "+test=cut_through"]


# The bench may not override parameters, so each depth gets its own copy of the RTL
def copy_rtl(depth):
    target = DEPTH_BUILD / f"WQ{depth}"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target / "rtl")
    top = target / "rtl" / "rab.sv"
    text = top.read_text()
    changed, count = DEFAULT.subn(lambda match: f"{match.group(1)}{depth}", text, count=1)
    if count != 1:
        sys.exit(f"depth {depth}: no WQ_DEPTH default found in {top.relative_to(ROOT)}")
    line = next(line for line in changed.splitlines() if DEFAULT.search(line))
    print(f"WQ{depth}: rtl/rab.sv now reads '{line.strip()}'")
    top.write_text(changed)
    return target


def build(target, threads):
    files = [str(target / name) for name in bench.rtl_files(bench.design())]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "rab_tb", "-Itb", "-j", str(threads), "--Mdir", str(target / "obj"), "-o", "rab_tb"]
    command += files
    for model in bench.kit_models():
        command += ["-v", model]
    command += bench.BENCH_FILES
    log = target / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        sys.exit(f"build failed ({log})")


def run(target, depth, plusargs, period):
    command = [str(target / "obj" / "rab_tb"), plusargs, f"+wq_depth={depth}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode() + "\ntimed out\n", -1
    (target / f"{plusargs.lstrip('+').replace('=', '_')}.log").write_text(output)
    figures = dict(line.split()[1:3] for line in output.splitlines() if line.startswith("FIGURE ") and len(line.split()) >= 3)
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    return bench.judge(output, code), figures, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="*", default=[2, 3, 4])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    period = bench.design().get("clocks", [{}])[0].get("period_ns", 0.941)
    rows = []
    for depth in arguments.depths:
        started = time.time()
        target = copy_rtl(depth)
        build(target, arguments.threads)
        print(f"WQ{depth}: built in {time.time() - started:.0f} s")
        results = [run(target, depth, plusargs, period) for plusargs in RUNS]
        for (ok, _, errors), plusargs in zip(results, RUNS):
            for line in errors[:5]:
                print(f"WQ{depth} {plusargs}: {line}")
        rows.append((depth, results))

    print()
    print(f"{'WQ_DEPTH':>8}  {'egress_permille':>15}  {'cut_through_cycles':>18}  {'bound':>5}  {'workload':>8}  {'cut_through':>11}")
    failed = 0
    for depth, ((work_ok, work, _), (cut_ok, cut, _)) in rows:
        failed += (not work_ok) + (not cut_ok)
        print(f"{depth:>8}  {work.get('egress_permille', '-'):>15}  {cut.get('cut_through_cycles', '-'):>18}  {8 + depth:>5}  "
              f"{'pass' if work_ok else 'FAIL':>8}  {'pass' if cut_ok else 'FAIL':>11}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
