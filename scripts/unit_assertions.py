#!/usr/bin/env python3
"""Unit assertions bound into the RTL, run with the benches of both levels in Verilator."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM = os.path.join(ROOT, "sim")
MODELS = ["fakeram_256x128.sv", "fakeram7_64x256.sv", "ICGx1_ASAP7_75t_R.sv"]
# The top's model builds in 35 s at -O0 against 220 s at -O1, where the
# bench's initial block alone, one coroutine of 130,000 lines, keeps GCC busy
# for nearly four minutes. The runs are about five times slower at -O0 and
# still end sooner.
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "--output-groups", "3", "--output-split-cfuncs", "1000",
             "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-MAKEFLAGS", "OBJCACHE="]
ASSERTION = re.compile(r"(\[\d+\]) %Error: \S+ Assertion failed in \S+: (?:\w+\.)*?(dut\.\S+: .*)")


def run_name(entry):
    return entry.lstrip("+").replace(" +", ",")


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def fail(message):
    print(f"UNIT-ASSERTIONS FAIL {message}", flush=True)
    sys.exit(1)


class Level:
    def __init__(self, design_path, rtl, assertions, out, chosen):
        design = json.load(open(design_path))
        bench = design["bench"]
        self.name = design["top"]
        self.bench_top = bench["top"]
        self.out = os.path.join(out, self.name)
        self.binary = os.path.join(self.out, "obj", "V" + self.bench_top)
        self.build_log = os.path.join(self.out, "build.log")
        period = design["clocks"][0]["period_ns"]
        self.period = f"+period_ns={period:g}"

        # Sources, with the design's RTL files taken from the given folder
        files = [os.path.join(rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else os.path.join(ROOT, path)
                 for path in design["files"]]
        missing = [path for path in files + [assertions] if not os.path.isfile(path)]
        if missing:
            fail(f"{self.name}: no file {missing[0]}")
        includes = [rtl] + [os.path.join(ROOT, path) for path in design["inc"] + bench["inc"]]
        self.sources = ([os.path.join(SIM, name) for name in MODELS] + files
                        + [os.path.join(ROOT, path) for path in bench["files"]] + [assertions])
        self.includes = ["-I" + path for path in includes]

        # Runs, every entry of the bench list unless some are chosen
        self.runs = list(bench["plusargs"])
        if not self.runs:
            fail(f"{self.name}: the bench lists no runs")
        if chosen:
            self.runs = [entry for entry in self.runs if entry in chosen]
            if not self.runs:
                fail(f"{self.name}: none of the chosen runs is in the bench list")

    def build(self, jobs, timeout):
        shutil.rmtree(self.out, ignore_errors=True)
        os.makedirs(self.out)
        command = VERILATOR + ["-j", str(jobs), "--Mdir", os.path.join(self.out, "obj"), "--top-module", self.bench_top,
                               *self.includes, *self.sources]
        start = time.time()
        with open(self.build_log, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                return f"build ran past {timeout} s, log {shown(self.build_log)}"
        if result.returncode != 0 or not os.access(self.binary, os.X_OK):
            return f"build stopped, log {shown(self.build_log)}"
        self.build_seconds = time.time() - start
        return None

    def run(self, entry, timeout):
        name = run_name(entry)
        log_path = os.path.join(self.out, f"run.{name}.log")
        command = [self.binary, "+verilator+seed+1", *entry.split(), self.period]
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode(errors="replace") if expired.stdout else ""
            code = None
        seconds = time.time() - start
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n" + output)

        # Verdict
        lines = output.splitlines()
        errors = [line for line in lines if "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line]
        printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
        if code is None:
            verdict = f"FAIL, ran past {timeout} s"
        elif errors:
            assertion = ASSERTION.search(errors[0])
            verdict = f"FAIL {assertion.group(1)} {assertion.group(2)}" if assertion else f"FAIL, {errors[0].strip()}"
        elif code != 0:
            verdict = f"FAIL, exit status {code}"
        elif not printed or printed[-1] != "BENCH PASS":
            verdict = "FAIL, last line is not BENCH PASS"
        else:
            verdict = "PASS"
        return verdict, f"UNIT-ASSERTIONS {self.name} {name}: {verdict}, {seconds:.1f} s, log {shown(log_path)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs="+", required=True, help="designs/NAME.json")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that replaces rtl/ of the designs")
    parser.add_argument("--assertions", default=os.path.join(ROOT, "assertions", "pcu_unit_assertions.sv"))
    parser.add_argument("--plusargs", nargs="*", default=[], help="entries of the bench list to run, else all")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--timeout", type=int, default=300, help="for each run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    levels = [Level(path, os.path.abspath(args.rtl), os.path.abspath(args.assertions), os.path.abspath(args.out),
                    args.plusargs) for path in args.design]
    if args.plusargs:
        listed = {entry for level in levels for entry in level.runs}
        unused = [entry for entry in args.plusargs if entry not in listed]
        if unused:
            fail(f"no bench lists '{unused[0]}'")
    os.makedirs(args.out, exist_ok=True)

    # Each level builds and then runs on its share of the jobs, and the last
    # design (the top) takes any left over.
    shares = [max(1, args.jobs // len(levels))] * len(levels)
    shares[-1] += max(0, args.jobs - sum(shares))
    start = time.time()

    def build_and_run(level, jobs):
        problem = level.build(jobs, args.build_timeout)
        if problem:
            print(f"UNIT-ASSERTIONS {level.name}: {problem}", flush=True)
            return [(level, entry, None) for entry in level.runs]
        print(f"UNIT-ASSERTIONS {level.name}: built in {level.build_seconds:.0f} s at {jobs} jobs", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            verdicts = list(pool.map(lambda entry: level.run(entry, args.timeout), level.runs))
        return [(level, entry, verdict) for entry, verdict in zip(level.runs, verdicts)]

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(levels)) as pool:
        results = [item for items in pool.map(build_and_run, levels, shares) for item in items]

    # Results in bench order
    failed = []
    for level, entry, verdict in results:
        if verdict is None:
            print(f"UNIT-ASSERTIONS {level.name} {run_name(entry)}: FAIL, not run", flush=True)
            failed.append(entry)
            continue
        print(verdict[1], flush=True)
        if verdict[0] != "PASS":
            failed.append(entry)

    expected = sum(len(level.runs) for level in levels)
    if len(results) != expected:
        fail(f"{len(results)} of {expected} runs were made")
    names = ", ".join(level.name for level in levels)
    if failed:
        fail(f"{len(failed)} of {expected} runs of {names}, {time.time() - start:.0f} s")
    print(f"UNIT-ASSERTIONS PASS {expected} runs of {names}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
