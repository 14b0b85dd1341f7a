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

# grant wait bound, ready percentage, walk cycles before a reset, cycles with aln_ready held low (0: none)
MODES = [(0, 100, 0, 0), (40, 60, 0, 0), (200, 30, 0, 0)]
EXTRA_MODES = {
    "full": [(40, 60, 150, 0), (0, 100, 0, 12000)],
    "random_l37_m90": [(40, 60, 150, 0)],
    "d_worst": [(40, 60, 150, 0), (0, 30, 2500, 0), (0, 100, 0, 12000), (40, 60, 0, 12000)],
    "d_wrap_m256": [(0, 100, 0, 12000)],
}

# The specification's walk limit for a full-size envelope. It is held at every case whose side port grants at
# once, since no case is larger.
WALK_LIMIT = 6000
FIGURE = re.compile(r"walk end (-?\d+) cycles, busy falls (-?\d+) cycles, (\d+) of (\d+) entries taken at walk end")
TIMEOUT = 120


def run(command, log, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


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
    results = []
    for name in names:
        for index, (grant, ready, reset_after, hold) in enumerate(MODES + EXTRA_MODES.get(name, [])):
            seed = args.seed * 100 + index
            log = BUILD / f"{cases_dir.name}_{name}_{index}.log"
            command = [str(BUILD / "obj" / "tb_traceback"), f"+case={name}", f"+dir={cases_dir}",
                       f"+grant={grant}", f"+ready={ready}", f"+reset_after={reset_after}", f"+hold={hold}",
                       f"+verilator+seed+{seed}"]
            label = f"{name} grant {grant} ready {ready}" + (f" reset {reset_after}" if reset_after else "")
            label += f" hold {hold}" if hold else ""
            problems = []
            try:
                status = run(command, log, TIMEOUT)
            except subprocess.TimeoutExpired:
                status = None
                problems.append(f"no end after {TIMEOUT} s")
            text = log.read_text()
            if status not in (0, None):
                problems.append(f"exit status {status}")
            problems += [line for line in text.splitlines() if line.startswith("ERROR")][:1]
            if f"PASS {name}" not in text:
                problems.append("no PASS line")
            figure = FIGURE.search(text)
            cycles = "no figure"
            if figure is None:
                problems.append("no cycle figure")
            else:
                walk_end, busy_fall, taken, received = (int(value) for value in figure.groups())
                cycles = f"walk end {walk_end}, busy falls {busy_fall}, {taken} of {received} entries out at walk end"
                if grant == 0 and walk_end > WALK_LIMIT:
                    problems.append(f"walk of {walk_end} cycles exceeds the specification's {WALK_LIMIT}")
            passed = not problems
            print(f"{'PASS' if passed else 'FAIL'} {label}: {cycles}", flush=True)
            for problem in problems:
                print("  " + problem, flush=True)
            results.append((name, label, passed))

    failures = sum(not passed for _, _, passed in results)
    if failures:
        print("misses:", flush=True)
        for _, label, passed in results:
            if not passed:
                print("  " + label, flush=True)
    print(f"{len(results) - failures} of {len(results)} runs passed", flush=True)
    if args.bad:
        corrupted = [passed for name, _, passed in results if name == names[0]]
        others = [passed for name, _, passed in results if name != names[0]]
        if any(corrupted):
            print(f"FAIL: corrupted case {names[0]} passed in {sum(corrupted)} of {len(corrupted)} runs", flush=True)
            return 1
        print(f"corrupted case {names[0]} failed in every run, as it must", flush=True)
        if not all(others):
            print("FAIL: an uncorrupted case failed", flush=True)
            return 1
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
