#!/usr/bin/env python3
"""Top-level testbench runner."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "top"
THREADS = 3


def sources(mode):
    rtl = sorted((ROOT / "rtl").glob("pdd_*.sv"))
    rtl = [p for p in rtl if p.name != "pdd_pkg.sv"]
    if mode == "stub":
        rtl = [p for p in rtl if p.name == "pdd_top.sv" or not is_lane_file(p)]
        rtl.append(ROOT / "tests" / "top" / "pdd_lane_stub.sv")
    models = sorted((ROOT / "tb" / "models").glob("fakeram_*.sv"))
    return [ROOT / "rtl" / "pdd_pkg.sv"] + rtl + models + [ROOT / "tests" / "top" / "tb_top.sv"]


def is_lane_file(path):
    # the top's own units are named in pdd_top.sv; everything else belongs to the lane
    top = (ROOT / "rtl" / "pdd_top.sv").read_text()
    own = {"pdd_reset", "pdd_ingress", "pdd_env_queue", "pdd_profile_store", "pdd_dispatcher",
           "pdd_sequencer", "pdd_lane_drive", "pdd_post_store", "pdd_definer", "pdd_packer",
           "pdd_sync", "pdd_sram_256x128", "pdd_sram_256x64"}
    return path.stem not in own


def build(mode):
    out = BUILD / f"obj_{mode}"
    cmd = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "tb_top",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(out), "-o", "tb_top",
           "--x-assign", "unique", "--x-initial", "unique"]
    if mode == "stub":
        cmd.append("+define+LANE_STUB")
    cmd += [str(p) for p in sources(mode)]
    print(f"building {mode} bench in {out}", flush=True)
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("build failed")
    return out / "tb_top"


def run_case(binary, case, args):
    cmd = [str(binary), f"+case={case}"] + args.split()
    print(f"running {case.name} {args}", flush=True)
    result = subprocess.run(cmd, capture_output=True, text=True, timeout=3600)
    lines = result.stdout.splitlines()
    for line in lines:
        print("  " + line)
    return any(line.startswith("PASS") for line in lines)


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "stub"
    if mode not in ("stub", "lane"):
        sys.exit("usage: run.py stub|lane [CASE ...]")
    names = sys.argv[2:]
    if mode == "stub":
        folder = BUILD / "cases"
        subprocess.run([sys.executable, str(ROOT / "tests" / "top" / "stub_cases.py"),
                        str(folder)], check=True)
    else:
        folder = ROOT / "tests" / "cases"
    cases = sorted(p.name[:-7] for p in folder.glob("*.in.hex"))
    if names:
        cases = [c for c in cases if c in names]
    if not cases:
        sys.exit("no cases found")
    binary = build(mode)
    passed = []
    failed = []
    for name in cases:
        args_file = folder / f"{name}.args"
        args = args_file.read_text().strip() if args_file.exists() else ""
        info_file = folder / f"{name}.info"
        if info_file.exists() and "stall_egress 1" in info_file.read_text():
            args += " +stall_out=50"
        (passed if run_case(binary, folder / name, args) else failed).append(name)
    print(f"{len(passed)} passed, {len(failed)} failed")
    for name in failed:
        print(f"FAILED {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
