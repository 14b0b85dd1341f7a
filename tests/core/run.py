#!/usr/bin/env python3
"""Build and run the lane core bench"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "core")
SOURCES = [
    "rtl/pdd_pkg.sv", "tb/models/fakeram_256x128.sv", "rtl/pdd_sram_256x128.sv",
    "rtl/pdd_sat_add.sv", "rtl/pdd_logsum.sv", "rtl/pdd_post.sv", "rtl/pdd_lin.sv",
    "rtl/pdd_pe.sv", "rtl/pdd_pe_array.sv", "rtl/pdd_ckpt_ctrl.sv", "rtl/pdd_tile_ctrl.sv",
    "rtl/pdd_edge_ctrl.sv", "rtl/pdd_lane_core.sv", "tests/core/tb_core.sv",
]


def run(command):
    print("+ " + " ".join(command), flush=True)
    return subprocess.run(command, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", choices=["pointer", "row"])
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    # stimulus and expectations from the model
    generate = [sys.executable, "tests/core/gen_core.py", "--seed", str(args.seed)]
    if args.corrupt:
        generate += ["--corrupt", args.corrupt]
    if run(generate) != 0:
        return 1
    case = os.path.join(BUILD, "core_main" + ("_bad_" + args.corrupt if args.corrupt else ""))

    # build once
    obj = os.path.join(BUILD, "obj")
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "tb_core", "--Mdir", obj, "-o", "tb_core"] + SOURCES
    if run(build) != 0:
        return 1

    # run
    status = run([os.path.join(obj, "tb_core"), "+case=" + case])
    print("core bench %s" % ("passed" if status == 0 else "FAILED"), flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
