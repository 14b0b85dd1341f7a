#!/usr/bin/env python3
"""Four-state reset simulation in Icarus Verilog"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fourstate"
TIME_LIMIT = 300


def show(command):
    print("+ " + " ".join(str(part) for part in command), flush=True)


def sources():
    files = [ROOT / "rtl" / "pdd_pkg.sv"]
    files += sorted(path for path in (ROOT / "rtl").glob("*.sv") if path.name != "pdd_pkg.sv")
    files += sorted((ROOT / "tb" / "models").glob("fakeram_256x*.sv"))
    files.append(ROOT / "tests" / "fourstate" / "tb_fourstate.sv")
    return files


def build():
    image = BUILD / "tb_fourstate.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", "tb_fourstate"] + sources()
    show(command[:6] + ["..."])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    messages = (result.stdout + result.stderr).splitlines()

    # Sensitivity to a whole vector instead of a constant part select costs speed, not function.
    known = [line for line in messages if "constant selects in always_* processes" in line]
    others = [line for line in messages if line not in known]
    for line in others:
        print(line, flush=True)
    if known:
        print(f"{len(known)} notes on constant selects in always_* processes (whole-vector sensitivity)",
              flush=True)
    if result.returncode != 0 or not image.exists():
        return None
    return image


def case_limit(case):
    info = case.with_suffix(".info")
    values = {}
    for line in info.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[1].isdigit():
            values[parts[0]] = int(parts[1])
    return 2 * values["cycles"] + 16 * (values["beats_in"] + values["beats_out"]) + 4096


def simulate(image, case, extra, log):
    command = ["vvp", "-n", image, f"+case={case}", f"+max_cycles={case_limit(case)}"] + extra
    show(command)
    start = time.time()
    verdict = None
    failures = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                handle.write(line)
                print("  " + line, end="", flush=True)
                if line.startswith("FOURSTATE "):
                    verdict = line.split()[1]
                if line.startswith("FAIL cycle "):
                    failures.append(line.strip())
                if time.time() - start > TIME_LIMIT:
                    process.kill()
                    print(f"  time limit of {TIME_LIMIT} s reached", flush=True)
                    break
        finally:
            process.wait()
    wall = time.time() - start
    print(f"  wall time {wall:.1f} s", flush=True)
    return verdict, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="dr3_reset", help="case name in tests/cases")
    parser.add_argument("--bad", action="store_true",
                        help="skip the reset, then poison a packer flag; both runs must fail")
    args = parser.parse_args()
    start = time.time()

    case = pathlib.Path("tests") / "cases" / args.case
    if not (ROOT / case.with_suffix(".in.hex")).exists():
        print(f"no case {case}")
        print("FOURSTATE FAIL")
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    image = build()
    if image is None:
        print("build failed")
        print("FOURSTATE FAIL")
        return 1

    # Each bad run must fail on its own signal, since a good run may fail on others.
    if args.bad:
        runs = {
            "skip_reset": (["+skip_reset", "+stop=40"], r"FAIL cycle \d+: s_axis_tready is x"),
            "poison": (["+poison=200", "+stop=260"], r"FAIL cycle 2\d\d: m_axis_tvalid is x"),
        }
        caught = True
        for name, (extra, expected) in runs.items():
            print(f"run {name}", flush=True)
            verdict, failures = simulate(image, case, extra, BUILD / f"{name}.log")
            seen = [line for line in failures if re.match(expected, line)]
            print(f"{name}: {seen[0] if seen else 'expected failure MISSED'}", flush=True)
            caught = caught and verdict == "FAIL" and bool(seen)
        print(f"bad inputs {'caught' if caught else 'MISSED'}, {time.time() - start:.0f} s")
        print("FOURSTATE PASS" if caught else "FOURSTATE FAIL")
        return 0 if caught else 1

    # good run
    print(f"run {args.case}", flush=True)
    verdict, failures = simulate(image, case, [], BUILD / f"{args.case}.log")
    passed = verdict == "PASS" and not failures
    print(f"{args.case}: {verdict or 'no verdict'}, {len(failures)} kinds of failure, {time.time() - start:.0f} s")
    print("FOURSTATE PASS" if passed else "FOURSTATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
