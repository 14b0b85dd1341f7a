#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate netlist"""

import argparse
import os
import pathlib
import random
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Keep compiled modules out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402
from tool_session import stream  # noqa: E402

BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
MEMORIES = [ROOT / "tb" / "models" / "fakeram_256x128.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]
CHAINS = {"pdd_lane": 4, "pdd_top": 20}
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HELD_HIGH = {"scan_en"}
BUILD_LIMIT = 4 * 3600
SIMULATION_LIMIT = 4 * 3600

start_time = time.time()


def say(text):
    print(f"[{time.time() - start_time:7.1f} s] {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    return 1


def run(command, log, limit, cwd=None, echo=None):
    say("+ " + " ".join(str(part) for part in command))
    begin = time.time()

    def take(line):
        if echo and echo(line):
            say("  " + line.rstrip())

    with open(log, "w") as handle:
        try:
            status = stream(command, handle, take, limit, folder=cwd)
        except OSError as error:
            say(f"cannot start {command[0]}: {error}")
            return -1, 0.0
    elapsed = time.time() - begin
    if elapsed >= limit:
        say(f"time limit of {limit} s reached")
        return -1, elapsed
    return status, elapsed


def tail(log, count=30):
    for line in pathlib.Path(log).read_text(errors="replace").splitlines()[-count:]:
        print("  " + line, flush=True)


# Cell models

def cells_used(modules):
    pins = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules and instance.cell != netlist.ASSIGN:
                pins.setdefault(instance.cell, set()).update(instance.pins)
    return pins


def write_cell_models(used, work):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            libraries += sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
    if not libraries:
        say(f"no Liberty files under {LIBERTY}")
        return None
    liberty_models = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {liberty_models}\n"
    (work / "cells.ys").write_text(script)
    status, _ = run(["yosys", "-q", "-s", work / "cells.ys"], work / "cells.log", 600)
    if status != 0:
        tail(work / "cells.log")
        return None

    # Add clock gates and cells without function
    text = liberty_models.read_text()
    defined = set(re.findall(r"^module (\S+)\(", text, re.M))
    extra = []
    for cell in sorted(used):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            extra.append(clock_gate_model(cell))
        elif EMPTY_CELLS.match(cell):
            ports = sorted(used[cell])
            extra.append(f"module {cell} ({', '.join(ports)});\n"
                         + "".join(f"  input {port};\n" for port in ports) + "endmodule\n")
        elif not cell.startswith("fakeram_"):
            say(f"no model for cell {cell}")
            return None
    models = work / "cells.v"
    models.write_text(text + "\n" + "\n".join(extra))
    say(f"cell models: {len(defined)} from Liberty, {len(extra)} written here")
    return models


# Liberty describes the clock gate as a statetable, which Yosys leaves out.
def clock_gate_model(cell):
    return (f"module {cell} (CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n"
            "  input ENA;\n"
            "  input SE;\n"
            "  output GCLK;\n"
            "  reg enable;\n"
            "  always_latch\n"
            "    if (!CLK)\n"
            "      enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


# Testbench

def write_bench(module, cycles, width, work):
    connections = []
    for name, direction in module.ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in HELD_HIGH:
            connections.append(f".{name}('1)")
        else:
            connections.append(f".{name}('0)")
    ports = ",\n    ".join(connections)
    text = f"""// Scan shift testbench

module tb_scan;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:CYCLES-1];
  int out_file;

  {module.name} dut (
    {ports}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    out_file = $fopen("shift.hex", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];

      // sample after every earlier edge, ahead of this one
      #1;
      $fwrite(out_file, "%h\\n", scan_out);
      #1.5 clk = 1'b1;
      #2.5 clk = 1'b0;

      if (cycle % 1000 == 999) begin
        $display("cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(out_file);
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
"""
    bench = work / "tb_scan.sv"
    bench.write_text(text)
    return bench


# Broken copy

def break_chain(path, chain, copy):
    position = len(chain.flops) // 2
    target = chain.flops[position].split("/")[-1]
    source = chain.flops[position - 1].split("/")[-1]
    text = path.read_text()
    statements = {}
    for name in (target, source):
        written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "
        match = re.search(r"\bSDF\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise netlist.NetlistError(f"cannot find {name} in {path}")
        statements[name] = match
    source_si = re.search(r"\.SI\(([^()]*)\)", statements[source].group(1)).group(1)
    match = statements[target]
    body = re.sub(r"\.SI\(([^()]*)\)", lambda _: f".SI({source_si})", match.group(1))
    copy.write_text(text[:match.start(1)] + body + text[match.end(1):])
    say(f"broken copy {copy}: SI of {target} (stage {position + 1}) moved to {source_si.strip()}, "
        f"the input of stage {position}, so stage {position} drops out of chain {chain.port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--stepping", choices=["a", "b"], default="a",
                        help="b shifts through the netlists of the B folders")
    parser.add_argument("--netlist", type=pathlib.Path, help="gate netlist of the level (default final.v)")
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="lane netlist for the top (default final.v)")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="cut one chain link in a copy of the netlist; the run must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()

    level = args.level
    stepping_suffix = "" if args.stepping == "a" else "_" + args.stepping
    level_netlist = (args.netlist or BUILD / (level + stepping_suffix) / "final.v").resolve()
    sources = [level_netlist]
    if level == "pdd_top":
        sources.append((args.lane_netlist or BUILD / ("pdd_lane" + stepping_suffix) / "final.v").resolve())
    originals = [str(path) for path in sources]
    work = BUILD / "scan" / (level + stepping_suffix + ("_break" if args.broken else ""))
    work.mkdir(parents=True, exist_ok=True)
    say(f"scan shift simulation of {level}, stepping {args.stepping.upper()}, in {work}")

    # Work on copies, because the flow can rewrite a netlist during a run
    names = [level, "pdd_lane"]
    for position, path in enumerate(sources):
        if not path.is_file():
            return fail(f"missing netlist {path}")
        copy = work / f"{names[position]}.v"
        shutil.copyfile(path, copy)
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(path.stat().st_mtime))
        say(f"netlist {path} ({stamp}) copied to {copy}")
        sources[position] = copy

    # Read netlists
    modules = {}
    try:
        for path in sources:
            say(f"reading {path}")
            found = netlist.parse(path)
            for name in set(found) & set(modules):
                raise netlist.NetlistError(f"module {name} is defined again in {path}")
            modules.update(found)
    except (netlist.NetlistError, IndexError, ValueError) as error:
        return fail(f"cannot read the netlist: {error}")
    for name in [level] + (["pdd_lane"] if level == "pdd_top" else []):
        if name not in modules:
            return fail(f"module {name} is not in {', '.join(str(path) for path in sources)}")
    top = modules[level]
    say("instances: " + ", ".join(f"{name} {len(module.instances)}" for name, module in modules.items()))

    # Trace chains
    tracer = netlist.Tracer(modules, level)
    chains = []
    problems = []
    for bit in range(CHAINS[level]):
        try:
            chain = tracer.chain(bit)
        except netlist.NetlistError as error:
            return fail(f"chain {bit}: {error}")
        chains.append(chain)
        lanes = "".join(f", through {name} chain {lane_bit} ({count} flops)" for name, lane_bit, _, count in chain.lanes)
        say(f"chain {bit}: {len(chain.flops)} flops, {chain.inverters} inverters, "
            f"ends at scan_out[{chain.end_port}]{lanes}")
        if chain.end_port != bit:
            problems.append(f"chain {bit} ends at scan_out[{chain.end_port}]")
        if level == "pdd_top" and bit < 16 and [lane[0] for lane in chain.lanes] != [f"u_lane{bit // 4}"]:
            problems.append(f"chain {bit} does not run through u_lane{bit // 4} alone")
        if not chain.flops:
            problems.append(f"chain {bit} holds no flops")

    # Count the repeaters in front of scan inputs, where a hold fix puts its delay cells
    for name, module in modules.items():
        drivers = {}
        for instance in module.instances:
            if netlist.REPEATER.match(instance.cell) and instance.cell != netlist.ASSIGN:
                for net in instance.pins.get("Y", []):
                    drivers[net] = instance
        found = {}
        for instance in module.instances:
            if not netlist.is_scan_flop(instance.cell) or "SI" not in instance.pins:
                continue
            net = instance.pins["SI"][0]
            while net in drivers and drivers[net].name not in found:
                found[drivers[net].name] = drivers[net].cell.split("_")[0]
                net = drivers[net].pins["A"][0]
        kinds = sorted(set(found.values()))
        say(f"{name}: {len(found)} repeaters in front of scan inputs"
            + "".join(f", {list(found.values()).count(kind)} {kind}" for kind in kinds))

    # Every flop on a chain
    total = sum(1 for instance in top.instances if netlist.is_scan_flop(instance.cell))
    for instance in top.instances:
        if instance.cell in modules:
            total += sum(1 for cell in modules[instance.cell].instances if netlist.is_scan_flop(cell.cell))
    on_chains = sum(len(chain.flops) for chain in chains)
    say(f"scan flops: {total} in the netlist, {on_chains} on chains")
    if total != on_chains:
        problems.append(f"{total - on_chains} scan flops are on no chain")

    # Chain ends and synchronizer first stages
    first_stages = {flop for chain in chains for flop in chain.flops
                    if re.search(r"(^|[./])u_sync\.stage1\b", flop.split("/")[-1])}
    for chain in [chain for chain in chains if chain.flops]:
        say(f"chain {chain.port} ends: first {chain.flops[0]}, last {chain.flops[-1]}")
        if chain.flops[-1] in first_stages:
            problems.append(f"chain {chain.port} ends on synchronizer first stage {chain.flops[-1]}")
        for position, flop in enumerate(chain.flops[:-1]):
            if flop in first_stages:
                say(f"synchronizer first stage {flop} is followed by {chain.flops[position + 1]}")
    say(f"synchronizer first stages found by name: {len(first_stages)}")
    if level == "pdd_top" and not first_stages:
        problems.append("no reset synchronizer flop (u_sync.stage1) found in the top")
    for problem in problems:
        say(problem)
    if problems and not args.broken:
        return fail(f"{len(problems)} chain problems")

    # Break one link in a copy
    if args.broken:
        victim = chains[16] if level == "pdd_top" else chains[0]
        copy = work / f"{level}_broken.v"
        try:
            break_chain(sources[0], victim, copy)
        except netlist.NetlistError as error:
            return fail(str(error))
        sources[0] = copy
        try:
            broken = netlist.parse(copy)
            broken.update({name: module for name, module in modules.items() if name != level})
            netlist.Tracer(broken, level).chain(victim.port)
            say("the tracer still accepts the broken chain")
        except netlist.NetlistError as error:
            say(f"the tracer rejects the broken chain: {error}")

    # Cell models
    models = write_cell_models(cells_used(modules), work)
    if models is None:
        return fail("cell models")

    # Stimulus
    longest = max(len(chain.flops) for chain in chains)
    cycles = 2 * longest + 64
    width = CHAINS[level]
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{value:0{digits}x}\n" for value in pattern))
    bench = write_bench(top, cycles, width, work)
    say(f"pattern: {cycles} cycles, seed {args.seed}")

    # Build
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_scan",
               "--Mdir", objects, "-o", "tb_scan", "-CFLAGS", "-O1", models] + MEMORIES + sources + [bench]
    status, build_time = run(command, work / "build.log", BUILD_LIMIT,
                             echo=lambda line: line.startswith("%Error") or line.startswith("- V"))
    if status != 0 or not (objects / "tb_scan").exists():
        tail(work / "build.log")
        return fail(f"Verilator build, status {status}")
    say(f"build time {build_time:.0f} s")

    # Simulate
    output = work / "shift.hex"
    output.unlink(missing_ok=True)
    status, simulation_time = run([objects / "tb_scan"], work / "simulation.log", SIMULATION_LIMIT, cwd=work,
                                  echo=lambda line: True)
    log = (work / "simulation.log").read_text()
    if status != 0 or "SHIFT DONE" not in log or not output.exists():
        return fail(f"simulation, status {status}")
    say(f"simulation time {simulation_time:.0f} s")

    # Compare
    samples = [int(line, 16) for line in output.read_text().split()]
    if len(samples) != cycles:
        return fail(f"{len(samples)} output samples, {cycles} expected")
    failed = []
    lines = []
    for chain in chains:
        length = len(chain.flops)
        mismatches = []
        for cycle in range(length, cycles):
            expected = (pattern[cycle - length] >> chain.port & 1) ^ chain.parity
            if samples[cycle] >> chain.end_port & 1 != expected:
                mismatches.append(cycle)
        compared = cycles - length
        lines.append(f"chain {chain.port:2d}  scan_out[{chain.end_port}]  {length:5d} flops  {chain.inverters} inverters  "
                     f"{'FAIL' if mismatches else 'pass'}  {len(mismatches)} of {compared} bits differ\n")
        if mismatches:
            failed.append(chain.port)
            say(f"chain {chain.port}: FAIL, length {length}, {len(mismatches)} of {compared} bits differ, "
                f"first at cycle {mismatches[0]}")
        else:
            say(f"chain {chain.port}: pass, length {length}, {compared} bits compared")

    # Verdict
    elapsed = time.time() - start_time
    shortest = min(len(chain.flops) for chain in chains)
    summary = (f"{level}{stepping_suffix}: {len(chains)} chains, lengths {shortest} to {longest}, "
               f"{len(failed)} failed, build {build_time:.0f} s, simulation {simulation_time:.0f} s, "
               f"total {elapsed:.0f} s")
    (work / "result.txt").write_text(" ".join(originals) + "\n" + "".join(lines)
                                     + summary + "\n")
    if args.broken:
        if failed == [victim.port]:
            say(f"broken chain {victim.port} failed as expected, the others passed")
            say(f"SCAN BREAK DETECTED {summary}")
            return 0
        return fail(f"chain {victim.port} was broken, chains {failed} failed: {summary}")
    if failed:
        return fail(summary)
    say(f"SCAN PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
