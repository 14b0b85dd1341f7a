#!/usr/bin/env python3
"""Traceback bench runner"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "trace"
SOURCES = [
    "rtl/pdd_pkg.sv",
    "tb/models/fakeram_256x128.sv",
    "rtl/pdd_sram_256x128.sv",
    "rtl/pdd_ptr_store.sv",
    "rtl/pdd_traceback.sv",
    "tests/traceback/tb_traceback.sv",
]

# grant wait bound, ready percentage, walk cycles before a reset (0: none)
MODES = [(0, 100, 0), (40, 60, 0), (200, 30, 0)]
RESET_MODE = (40, 60, 150)
RESET_CASES = {"full", "random_l37_m90"}


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="run with one corrupted pointer stream bit; must fail")
    args = parser.parse_args()
    cases_dir = BUILD / ("cases_bad" if args.bad else "cases")
    BUILD.mkdir(parents=True, exist_ok=True)

    # generate cases from the model
    print("generating cases", flush=True)
    command = [sys.executable, "tests/traceback/make_cases.py", "--out", str(cases_dir), "--seed", str(args.seed)]
    if args.bad:
        command.append("--bad")
    if subprocess.run(command, cwd=ROOT).returncode:
        sys.exit("FAIL: case generation")
    names = (cases_dir / "list").read_text().split()

    # build the bench
    print("building the bench with verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-UNUSEDPARAM",
               "--top-module", "tb_traceback", "--Mdir", str(BUILD / "obj"), "-o", "tb_traceback"] + SOURCES
    if run(command, BUILD / "build.log"):
        sys.exit(f"FAIL: verilator build, see {BUILD / 'build.log'}")

    # run every case in every mode
    failures = 0
    results = []
    for name in names:
        modes = MODES + ([RESET_MODE] if name in RESET_CASES else [])
        for index, (grant, ready, reset_after) in enumerate(modes):
            seed = args.seed * 100 + index
            log = BUILD / f"{cases_dir.name}_{name}_{index}.log"
            command = [str(BUILD / "obj" / "tb_traceback"), f"+case={name}", f"+dir={cases_dir}",
                       f"+grant={grant}", f"+ready={ready}", f"+reset_after={reset_after}",
                       f"+verilator+seed+{seed}"]
            run(command, log)
            text = log.read_text()
            passed = f"PASS {name}" in text
            figure = re.search(r"(\d+) steps in (\d+) cycles \(([\d.]+) a residue, ([\d.]+) a step\)", text)
            cycles = "no figure"
            if figure:
                cycles = f"{figure.group(2)} cycles, {figure.group(3)} a residue, {figure.group(4)} a step"
            label = f"{name} grant {grant} ready {ready}" + (f" reset {reset_after}" if reset_after else "")
            print(f"{'PASS' if passed else 'FAIL'} {label}: {cycles}", flush=True)
            if not passed:
                failures += 1
                for line in text.splitlines():
                    if line.startswith("ERROR"):
                        print("  " + line, flush=True)
                        break
            results.append(passed)

    print(f"{len(results) - failures} of {len(results)} runs passed", flush=True)
    if args.bad:
        if failures:
            print("corrupted case detected as expected", flush=True)
            return 0
        print("FAIL: corrupted case was not detected", flush=True)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
