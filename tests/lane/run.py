#!/usr/bin/env python3
"""Build and run the lane bench"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "lane"
CASES = ["full", "odd", "empty", "back_to_back", "edges", "reset"]
SOURCES = [
    "rtl/pdd_pkg.sv", "tb/models/fakeram_256x128.sv", "rtl/pdd_sram_256x128.sv",
    "rtl/pdd_sat_add.sv", "rtl/pdd_logsum.sv", "rtl/pdd_post.sv", "rtl/pdd_lin.sv",
    "rtl/pdd_pe.sv", "rtl/pdd_pe_array.sv", "rtl/pdd_ckpt_ctrl.sv", "rtl/pdd_tile_ctrl.sv",
    "rtl/pdd_edge_ctrl.sv", "rtl/pdd_lane_core.sv", "rtl/pdd_ptr_store.sv", "rtl/pdd_traceback.sv",
    "rtl/pdd_residue_store.sv", "rtl/pdd_post_out.sv", "rtl/pdd_special.sv", "rtl/pdd_lane.sv",
    "tests/lane/tb_lane.sv",
]


def run(command, log=None, show=True):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    if log is None:
        return subprocess.run(command, cwd=ROOT).returncode
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = pathlib.Path(log).read_text()
    if show:
        print(text, end="", flush=True)
    elif status != 0:
        print("\n".join(text.splitlines()[-30:]), flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="send a flipped residue bit; every case must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap", type=int, help="sweep gap in steps")
    parser.add_argument("--ready", type=int, help="percent of cycles with post_ready and aln_ready high")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    # the empty lane sends no residue word, so it has nothing to corrupt
    if not args.cases:
        args.cases = [name for name in CASES if not (args.corrupt and name == "empty")]

    # stimulus and expectations from the model
    generate = [sys.executable, "tests/lane/make_lane_cases.py"] + args.cases
    if args.corrupt:
        generate.append("--corrupt")
    if run(generate) != 0:
        return 1

    # build once
    obj = BUILD / "obj"
    (obj / "tb_lane").unlink(missing_ok=True)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "3", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "tb_lane", "--Mdir", str(obj), "-o", "tb_lane"] + SOURCES
    if run(build, BUILD / "build.log", show=False) != 0:
        return 1

    # run every case
    results = {}
    for name in args.cases:
        case = BUILD / "cases" / (name + ("_bad" if args.corrupt else ""))
        command = [obj / "tb_lane", "+case=" + str(case), "+seed=%d" % args.seed]
        if args.ready is not None:
            command.append("+ready=%d" % args.ready)
        if args.gap is not None:
            command.append("+gap=%d" % args.gap)
        log = BUILD / ("run_%s%s.log" % (name, "_bad" if args.corrupt else ""))
        status = run(command, log)
        text = log.read_text()
        results[name] = status == 0 and ("PASS " in text) and ("ERROR" not in text)

    for name, passed in results.items():
        print("%-14s %s" % (name, "pass" if passed else "FAIL"), flush=True)
    if args.corrupt:
        caught = not any(results.values())
        print("corrupt input %s" % ("caught in every case" if caught else "MISSED"), flush=True)
        return 0 if caught else 1
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
