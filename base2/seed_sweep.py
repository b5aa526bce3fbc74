#!/usr/bin/env python3
"""Run testbench runs at a range of seeds in Verilator and in the simulator, and tabulate the verdicts."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v"]
RUNS = ["registers", "core_reset", "cfg_reset", "both_resets"]


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def rtl_files(folder):
    found = sorted(path.as_posix() for path in folder.glob("*.sv"))
    packages = [name for name in found if name.endswith("_pkg.sv")]
    return packages + [name for name in found if name not in packages] + sorted(
        path.as_posix() for path in (folder / "sim").glob("*.sv"))


# The RTL instantiates LVT cells and the kit ships RVT models only, so renamed copies are made
def kit_models(build):
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    target = build / "kit"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in KIT_MODELS:
        copy = target / name.replace("RVT", "LVT")
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", (source / name).read_text()))
        copies.append(copy.as_posix())
    return copies


def build_verilator(rtl, bench, build, threads):
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "rab_tb", f"-I{bench}", "-j", str(threads), "--Mdir",
               str(build / "obj"), "-o", "rab_tb", *rtl_files(rtl)]
    for model in kit_models(build):
        command += ["-v", model]
    command += [str(bench / "rab_ref_model.sv"), str(bench / "rab_tb.sv")]
    log = build / "build.log"
    started = time.time()
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"seed_sweep: Verilator build failed, see {log}")
    print(f"Verilator build in {time.time() - started:.0f} s")


# Verilator's closing report follows $finish and its lines start with "- "
def judge(output, code):
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return code == 0 and "BENCH FAIL" not in output and bool(lines) and lines[-1] == "BENCH PASS"


def first_error(output, code):
    for line in output.splitlines():
        if line.startswith("ERROR") or "%Error" in line or "timed out" in line:
            return line.strip()
    return "no BENCH PASS" if "BENCH PASS" not in output else f"exit code {code}"


def run_one(job, arguments, template):
    simulator, run, seed = job
    plusargs = [f"+test={run}", f"+period_ns={arguments.period}"]
    if simulator == "verilator":
        # Verilator refuses a seed of 0, which stands for no seed given, as scripts/bench_verilator.py runs it
        command = [str(arguments.build / "obj" / "rab_tb"), *[f"+verilator+seed+{seed}"] * (seed > 0), *plusargs]
    else:
        files = [f"+incdir+{arguments.bench}", *rtl_files(arguments.rtl),
                 str(arguments.bench / "rab_ref_model.sv"), str(arguments.bench / "rab_tb.sv")]
        command = template.format(top="rab_tb", seed=seed, timescale="1ns/1ps", files=" ".join(files),
                                  plusargs=" ".join(shlex.quote(word) for word in plusargs))
    try:
        result = subprocess.run(command, cwd=ROOT, shell=isinstance(command, str), capture_output=True, text=True,
                                timeout=arguments.seconds)
        output, errors, code = result.stdout, result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, errors, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", "", -1
    (arguments.build / "logs" / f"{simulator}.{run}.seed{seed}.log").write_text(output + errors)
    used = re.search(r"^run \S+, seed (\d+) from ([^,]+),", output, re.M)
    return job, judge(output, code), first_error(output + errors, code), used.group(1) if used else "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tb")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "sweep")
    parser.add_argument("--runs", nargs="*", default=RUNS)
    parser.add_argument("--seeds", type=seed_range, default=seed_range("1-20"))
    parser.add_argument("--simulators", nargs="*", default=["verilator", "simulator"],
                        choices=["verilator", "simulator"])
    parser.add_argument("--period", default="0.842")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()
    arguments.rtl, arguments.bench, arguments.build = (path.resolve() for path in
                                                       (arguments.rtl, arguments.bench, arguments.build))

    # The simulator command comes from the environment, as for scripts/bench.py
    template = os.environ.get("SIMULATE", "")
    if "simulator" in arguments.simulators and "{seed}" not in template:
        sys.exit("seed_sweep: SIMULATE must hold the simulator command with {top}, {seed}, {timescale}, {files} "
                 "and {plusargs}")

    (arguments.build / "logs").mkdir(parents=True, exist_ok=True)
    if "verilator" in arguments.simulators and not arguments.no_build:
        build_verilator(arguments.rtl, arguments.bench, arguments.build, arguments.threads)

    # A simulator run was seen to keep two threads busy, so half as many of them run at once
    jobs = [(simulator, run, seed) for run in arguments.runs for seed in arguments.seeds
            for simulator in arguments.simulators]
    verdicts = {}
    for simulator, workers in (("verilator", arguments.threads), ("simulator", max(1, arguments.threads // 2))):
        with concurrent.futures.ThreadPoolExecutor(workers) as pool:
            own = [job for job in jobs if job[0] == simulator]
            for job, passed, error, used in pool.map(lambda job: run_one(job, arguments, template), own):
                verdicts[job] = (passed, error, used)

    # Table, one row per run and seed
    names = {"verilator": "Verilator", "simulator": "simulator"}
    print(f"{'run':<12} {'seed':>4}  " + "  ".join(f"{names[name]:<9}" for name in arguments.simulators))
    for run in arguments.runs:
        for seed in arguments.seeds:
            cells = []
            for simulator in arguments.simulators:
                passed, _, used = verdicts[(simulator, run, seed)]
                cells.append(f"{'pass' if passed else 'FAIL':<9}" if used == str(seed) else f"{'seed ' + used:<9}")
            print(f"{run:<12} {seed:>4}  " + "  ".join(cells))

    failures = [(job, error if used == str(job[2]) else f"the bench used seed {used}")
                for job, (passed, error, used) in verdicts.items() if not passed or used != str(job[2])]
    for (simulator, run, seed), error in failures:
        print(f"FAIL {names[simulator]} {run} seed {seed}: {error}")
    print(f"{len(jobs) - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
