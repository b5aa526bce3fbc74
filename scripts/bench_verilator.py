#!/usr/bin/env python3
"""Build the testbench in Verilator and run each run of tb/runs.txt from the project root."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("BENCH_BUILD", ROOT / "build" / "tb"))
BENCH_FILES = ["tb/rab_ref_model.sv", "tb/rab_tb.sv"]
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v"]


def design():
    path = ROOT / "design.json"
    return json.loads(path.read_text()) if path.is_file() else {}


def rtl_files(data):
    if data.get("files"):
        files = list(data["files"])
    else:
        found = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "rtl").glob("*.sv"))
        files = [name for name in found if name.endswith("_pkg.sv")] + [name for name in found if not name.endswith("_pkg.sv")]
    return files + sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "rtl" / "sim").glob("*.sv"))


# The RTL instantiates LVT cells; the kit ships RVT models only, so a renamed copy is made at run time.
def kit_models():
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    target = BUILD / "kit"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in KIT_MODELS:
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", (source / name).read_text())
        copy = target / name.replace("RVT", "LVT")
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        copies.append(str(copy))
    return copies


def runs(data):
    listed = [line.strip() for line in (ROOT / "tb" / "runs.txt").read_text().splitlines()]
    return [line for line in listed if line and not line.startswith("#")]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def build(data, threads):
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "rab_tb", "-Itb", "-j", str(threads), "--Mdir", str(BUILD / "obj"), "-o", "rab_tb"]
    command += rtl_files(data)
    for model in kit_models():
        command += ["-v", model]
    command += BENCH_FILES
    BUILD.mkdir(parents=True, exist_ok=True)
    log = BUILD / "build.log"
    started = time.time()
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        sys.exit(f"bench build failed ({log})")
    print(f"built in {time.time() - started:.0f} s")


def judge(output, returncode):
    # Verilator's own closing report follows $finish; its lines start with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return returncode == 0 and "BENCH FAIL" not in output and bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run names or plusargs to run")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    data = design()
    if not arguments.no_build:
        build(data, arguments.threads)
    period = data.get("clocks", [{}])[0].get("period_ns", 0.941)
    logs = BUILD / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    total = 0.0
    for plusargs in runs(data):
        name = run_name(plusargs)
        if arguments.only and name not in arguments.only and plusargs not in arguments.only:
            continue
        command = [str(BUILD / "obj" / "rab_tb"), *shlex.split(plusargs), f"+period_ns={period}"]
        started = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            output, code = (expired.stdout or b"").decode() + "\ntimed out\n", -1
        seconds = time.time() - started
        total += seconds
        (logs / f"{name}.log").write_text(output)
        ok = judge(output, code)
        passed += ok
        failed += not ok
        figures = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE ")]
        print(f"{'pass' if ok else 'FAIL'}  {name:<24} {seconds:6.2f} s  {'; '.join(figures)}")
        if not ok:
            for line in [line for line in output.splitlines() if line.startswith("ERROR")][:5]:
                print(f"      {line}")
    print(f"all runs {total:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
