#!/usr/bin/env python3
"""Lane RTL against its gate netlist in lockstep"""

import argparse
import importlib.util
import json
import os
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Keep compiled modules out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import netlist  # noqa: E402

specification = importlib.util.spec_from_file_location("scan_run", ROOT / "tests" / "scan" / "run.py")
scan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(scan)

BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
HARNESS = ROOT / "tests" / "rtlsim" / "tb_rtlsim.sv"
MEMORIES = [ROOT / "tb" / "models" / "fakeram_256x128.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]
TOP = "pdd_lane"
RENAMED = "pdd_lane_netlist"
PES = 8
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

# Watched register groups in the harness order, as netlist flop base names and bit counts
GROUPS = [("u_core.u_array.emission", 16 * PES), ("row_oeu", 16)]
GROUPS += [(f"u_core.u_array.g_pe[{j}].u_pe.best_de", 16) for j in range(PES)]
GROUPS += [("u_special.oj_chain", 16)]
WATCHED = sum(width for _, width in GROUPS)

say = scan.say
run = scan.run


def fail(text):
    say(f"FAIL {text}")
    return 1


# Netlist flops

def written(module, net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    if net.startswith("1'b"):
        return net
    if SIMPLE_NAME.fullmatch(net) and net not in module.ranges:
        return net
    if SIMPLE_NAME.fullmatch(net):
        raise netlist.NetlistError(f"net {net} is a whole vector")
    return "\\" + net + " "


def state_cells(models):
    cells = {}
    for name, body in re.findall(r"^module (\S+?)\s*\((.*?)^endmodule", models, re.M | re.S):
        registers = re.findall(r"^\s*reg (\S+);", body, re.M)
        if "IQN" in registers:
            cells[name] = ("QN", True, registers)
        elif "IQ" in registers:
            cells[name] = ("Q", False, registers)
        elif registers:
            cells[name] = (None, False, registers)
    return cells


def find_groups(module, flops):
    by_name = {instance.name: instance for instance in flops}
    found = []
    for base, width in GROUPS:
        pattern = re.compile(re.escape(base) + r"\[(\d+)\](\$\S*)?$")
        bits = {}
        for name, instance in by_name.items():
            match = pattern.match(name)
            if match:
                index = int(match.group(1))
                if index in bits:
                    raise netlist.NetlistError(f"two flops hold {base}[{index}]")
                bits[index] = instance
        if sorted(bits) != list(range(width)):
            missing = sorted(set(range(width)) - set(bits))
            raise netlist.NetlistError(f"{base}: {len(bits)} flops found, {width} expected, "
                                       f"missing bits {missing[:8]}")
        found.append((base, bits))
    return found


# Yosys packs the unpacked emission array with PE 0 in the top word, so PE j holds bits 16*(P-1-j) up.
def watched_order(groups):
    order = []
    for base, bits in groups:
        if base.endswith(".emission"):
            for j in range(PES):
                for bit in range(16):
                    index = 16 * (PES - 1 - j) + bit
                    instance = bits[index]
                    sources = instance.pins.get("D", [""])
                    match = re.search(r"g_emission\[(\d+)\]", sources[0])
                    if match and int(match.group(1)) != j:
                        raise netlist.NetlistError(f"{instance.name} takes D from {sources[0]}, "
                                                   f"expected PE {j}")
                    order.append(instance)
        else:
            order += [bits[bit] for bit in range(len(bits))]
    return order


def state_reference(module, instance, cells):
    pin, inverted, _ = cells[instance.cell]
    net = instance.pins.get(pin)
    if not net:
        raise netlist.NetlistError(f"{instance.name} has no {pin} connection")
    return ("~" if inverted else "") + written(module, net[0])


# Netlist copy for the bench

def write_bench_netlist(source, target, module, watched, flops, cells, mutation):
    text = source.read_text()

    # Rename the top, since the RTL top has the same name
    header = re.compile(r"\bmodule\s+" + TOP + r"\s*\(")
    if len(header.findall(text)) != 1:
        raise netlist.NetlistError(f"expected one module {TOP} in {source}")
    text = header.sub(f"module {RENAMED} (rtlsim_watched, rtlsim_flops, ", text, count=1)

    # Change one flop input
    if mutation:
        name, new_source = mutation
        statement = re.compile(r"\b\w+\s+" + re.escape(written(module, name)) + r"\s*\((.*?)\);", re.S)
        match = statement.search(text)
        if not match:
            raise netlist.NetlistError(f"cannot find {name} in {source}")
        replacement = f".D({written(module, new_source)})"
        body, count = re.subn(r"\.D\(([^()]*)\)", lambda _: replacement, match.group(1))
        if count != 1:
            raise netlist.NetlistError(f"{name} has {count} D connections")
        text = text[:match.start(1)] + body + text[match.end(1):]

    # Expose the flop states
    watched_terms = [state_reference(module, instance, cells) for instance in reversed(watched)]
    flop_terms = [state_reference(module, instance, cells) for instance in reversed(flops)]
    probes = (f"  output [{len(watched) - 1}:0] rtlsim_watched;\n"
              f"  output [{len(flops) - 1}:0] rtlsim_flops;\n"
              "  assign rtlsim_watched = {" + ",\n    ".join(watched_terms) + "};\n"
              "  assign rtlsim_flops = {" + ",\n    ".join(flop_terms) + "};\n")
    end = text.rfind("endmodule")
    if end < 0:
        raise netlist.NetlistError(f"no endmodule in {source}")
    target.write_text(text[:end] + probes + text[end:])


# Cell models that start at state 0

def zero_start_models(models_path, cells):
    text = models_path.read_text()

    def start(match):
        name, body = match.group(1), match.group(2)
        pin, inverted, registers = cells.get(name, (None, False, []))
        if not inverted:
            return match.group(0)
        lines = "".join(f"  initial {register} = 1'b1;\n" for register in registers)
        return f"module {name}{body}{lines}endmodule"

    # A QN cell holds the inverse of its state, so state 0 is IQN = 1 and its shadow copy.
    text = re.sub(r"^module (\S+?)(\s*\(.*?)^endmodule", start, text, flags=re.M | re.S)
    models_path.write_text(text)


# Simulation log

LINE_PATTERNS = {
    "SETUP": re.compile(r"SETUP seed (-?\d+) cycles (\d+) reset (\d+) stimulus (\w+) flops (\d+) watched (\d+)$"),
    "START": re.compile(r"START netlist flops not at state 0: (\d+) of (\d+), RTL watched ones: (\d+), "
                        r"netlist watched ones: (\d+)$"),
    "MISMATCH": re.compile(r"MISMATCH cycle (\d+) signal (\S+) rtl (\S+) netlist (\S+) bits (\S+)$"),
    "PROGRESS": re.compile(r"PROGRESS cycle (\d+) of (\d+), (\d+) mismatches$"),
    "BATCH": re.compile(r"BATCH (\d+) (cycle (\d+) L (\d+) strips (\d+) M (\d+)|done cycle (\d+))$"),
    "ACTIVITY": re.compile(r"ACTIVITY changes emission (\d+) row_oeu (\d+) best_de (\d+) oj_chain (\d+), "
                           r"beats post (\d+) aln (\d+), busy (\d+)$"),
    "TRAFFIC": re.compile(r"TRAFFIC batches started (\d+) finished (\d+), sweeps F (\d+) R (\d+) B (\d+)$"),
    "DONE": re.compile(r"DONE seed (-?\d+) cycles (\d+) mismatches (\d+) mismatch_cycles (\d+) first (-?\d+)$"),
}
VERILATOR_NOTE = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n|Verilator: )")
ACTIVITY_NAMES = ["emission", "row_oeu", "best_de", "oj_chain"]


def read_log(log, stimulus, seed, cycles, flops):
    found = {}
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        pattern = LINE_PATTERNS.get(line.split()[0])
        match = pattern.match(line) if pattern else None
        if match:
            found.setdefault(line.split()[0], []).append(match.groups())
        elif not VERILATOR_NOTE.match(line):
            problems.append(f"unparsed line: {line}")
    for key in ("SETUP", "START", "ACTIVITY", "TRAFFIC", "DONE"):
        if len(found.get(key, [])) != 1:
            problems.append(f"{len(found.get(key, []))} {key} lines, 1 expected")
    if problems:
        return None, problems

    # Check the run is the one asked for
    setup = found["SETUP"][0]
    done = [int(value) for value in found["DONE"][0]]
    start = [int(value) for value in found["START"][0]]
    if setup[3] != stimulus or done[0] != seed or done[1] != cycles:
        problems.append(f"ran {setup[3]} seed {done[0]} for {done[1]} cycles, "
                        f"asked for {stimulus} seed {seed} and {cycles} cycles")
    if start[1] != flops:
        problems.append(f"bench saw {start[1]} flops, the netlist has {flops}")
    if start[0] or start[2] or start[3]:
        problems.append(f"start state not zero: {start[0]} netlist flops at 1, "
                        f"{start[2]} RTL and {start[3]} netlist watched bits at 1")
    activity = [int(value) for value in found["ACTIVITY"][0]]
    traffic = [int(value) for value in found["TRAFFIC"][0]]

    # A traffic run whose watched registers never move compares nothing on them
    if stimulus == "traffic":
        idle = [name for name, count in zip(ACTIVITY_NAMES, activity) if count == 0]
        if traffic[1] == 0 or traffic[4] == 0:
            problems.append(f"traffic finished {traffic[1]} batches and {traffic[4]} backward sweeps")
        if idle:
            problems.append(f"traffic never changed {', '.join(idle)}")
    result = {
        "mismatches": done[2],
        "mismatch_cycles": done[3],
        "first": done[4],
        "shown": found.get("MISMATCH", []),
        "activity": activity,
        "traffic": traffic,
    }
    return result, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, help="lane gate netlist (default final.v of the lane build)")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT,
                        help="checkout whose designs/pdd_lane.json and RTL the netlist was built from")
    parser.add_argument("--name", help="work folder name (default taken from the netlist path)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--stimulus", choices=["random", "traffic"], nargs="+", default=["random", "traffic"],
                        help="random: every input random each cycle; traffic: batches of envelopes and sweeps")
    parser.add_argument("--cycles", type=int, default=20000, help="cycles of a random run")
    parser.add_argument("--traffic-cycles", type=int, default=100000, help="cycles of a traffic run")
    parser.add_argument("--reset", type=int, default=16, help="cycles with rst_n low")
    parser.add_argument("--mutate", action="store_true",
                        help="feed emission[112] from the D net of emission[113] in a copy; the run must fail")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--build-limit", type=int, default=1800, help="seconds")
    parser.add_argument("--run-limit", type=int, default=900, help="seconds per seed")
    args = parser.parse_args()

    source_netlist = (args.netlist or BUILD / TOP / "final.v").resolve()
    name = args.name or re.sub(r"[^A-Za-z0-9_.-]+", "_", "_".join(source_netlist.parts[-3:]).removesuffix(".v"))
    if args.mutate:
        name += "_mutated"
    work = BUILD / "rtlsim" / name
    work.mkdir(parents=True, exist_ok=True)
    say(f"lockstep simulation of {TOP} RTL from {args.source} against {source_netlist}, in {work}")
    cycles = {"random": args.cycles, "traffic": args.traffic_cycles}
    for stimulus in args.stimulus:
        if cycles[stimulus] <= args.reset:
            return fail(f"{cycles[stimulus]} {stimulus} cycles leave nothing after {args.reset} reset cycles")

    # Copy the netlist, because a build can rewrite it
    if not source_netlist.is_file():
        return fail(f"missing netlist {source_netlist}")
    copy = work / "netlist.v"
    shutil.copyfile(source_netlist, copy)
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(source_netlist.stat().st_mtime))
    say(f"netlist {source_netlist} ({stamp}) copied to {copy}")

    # List the RTL
    design = args.source / "designs" / f"{TOP}.json"
    try:
        rtl = [args.source / path for path in json.loads(design.read_text())["files"]]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the RTL list {design}: {error}")
    for path in rtl + MEMORIES + [HARNESS]:
        if not path.is_file():
            return fail(f"missing source {path}")
    say(f"RTL: {len(rtl)} files from {design}")

    # Read the netlist
    say(f"reading {copy}")
    try:
        modules = netlist.parse(copy)
    except (netlist.NetlistError, IndexError, ValueError) as error:
        return fail(f"cannot read the netlist: {error}")
    if TOP not in modules:
        return fail(f"module {TOP} is not in {copy}")
    if len(modules) != 1:
        return fail(f"the netlist holds {len(modules)} modules, a flat {TOP} expected")
    module = modules[TOP]
    say(f"instances: {len(module.instances)}")

    # Write cell models
    models = scan.write_cell_models(scan.cells_used(modules), work)
    if models is None:
        return fail("cell models")
    cells = state_cells(models.read_text())
    zero_start_models(models, cells)

    # Find flops and watched registers
    used = {instance.cell for instance in module.instances}
    unknown = sorted(cell for cell in used if cell in cells and cells[cell][0] is None and not cell.startswith("ICG"))
    if unknown:
        return fail(f"no start state known for cells {', '.join(unknown)}")
    flops = [instance for instance in module.instances if instance.cell in cells and cells[instance.cell][0]]
    kinds = sorted({instance.cell for instance in flops})
    say(f"flops: {len(flops)} ({', '.join(kinds)}), clock gates: "
        f"{sum(1 for instance in module.instances if instance.cell.startswith('ICG'))}, "
        f"memories: {sum(1 for instance in module.instances if instance.cell.startswith('fakeram_'))}")
    try:
        groups = find_groups(module, flops)
        watched = watched_order(groups)
    except netlist.NetlistError as error:
        return fail(str(error))
    if len(watched) != WATCHED:
        return fail(f"{len(watched)} watched flops, {WATCHED} expected")
    say(f"watched flops: {len(watched)} in {len(groups)} registers, "
        f"emission of PE 0 in {watched[0].name} to {watched[15].name}")

    # Pick the change for a mutated copy
    mutation = None
    if args.mutate:
        emission = dict(groups)["u_core.u_array.emission"]
        target = emission[16 * (PES - 1)]
        other = emission[16 * (PES - 1) + 1]
        mutation = (target.name, other.pins["D"][0])
        say(f"mutated copy: D of {target.name} moved from {target.pins['D'][0]} to {other.pins['D'][0]}, "
            f"the D of {other.name}; this run must fail")

    # Write the bench netlist
    bench_netlist = work / ("netlist_mutated.v" if args.mutate else "netlist_bench.v")
    try:
        write_bench_netlist(copy, bench_netlist, module, watched, flops, cells, mutation)
    except netlist.NetlistError as error:
        return fail(str(error))
    say(f"bench netlist {bench_netlist}")

    # Build
    # Define SYNTHESIS as the synthesis read did, which also drops the RTL's protocol checks that random inputs break.
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "--x-assign", "0", "--x-initial", "0", "-DSYNTHESIS", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_rtlsim", f"-GFLOPS={len(flops)}", f"-GWATCHED={WATCHED}",
               "--Mdir", objects, "-o", "tb_rtlsim", "-CFLAGS", "-O1"]
    command += rtl + MEMORIES + [models, bench_netlist, HARNESS]
    say("building")
    status, build_time = run(command, work / "build.log", args.build_limit,
                             echo=lambda line: line.startswith("%Error") or line.startswith("- V"))
    if status != 0 or not (objects / "tb_rtlsim").exists():
        scan.tail(work / "build.log")
        return fail(f"Verilator build, status {status}")
    say(f"build time {build_time:.0f} s")

    # Simulate every seed
    results = []
    problems = []
    for stimulus in args.stimulus:
        for seed in args.seeds:
            label = f"{stimulus} seed {seed}"
            say(f"{label}: {cycles[stimulus]} cycles, reset for {args.reset}")
            log = work / f"{stimulus}_{seed}.log"
            log.unlink(missing_ok=True)
            command = [objects / "tb_rtlsim", f"+seed={seed}", f"+cycles={cycles[stimulus]}", f"+reset={args.reset}",
                       f"+stimulus={stimulus}"]
            status, run_time = run(command, log, args.run_limit, cwd=work,
                                   echo=lambda line: not line.startswith("- ") and not line.startswith("BATCH"))
            if status != 0:
                problems.append(f"{label}: simulation status {status}")
                continue
            result, run_problems = read_log(log, stimulus, seed, cycles[stimulus], len(flops))
            problems += [f"{label}: {problem}" for problem in run_problems]
            if result is None:
                continue
            result.update(label=label, time=run_time, cycles=cycles[stimulus] + 1)
            results.append(result)
            if result["mismatches"]:
                first = result["shown"][0]
                say(f"{label}: FAIL, {result['mismatch_cycles']} of {result['cycles']} cycles differ, first at "
                    f"cycle {first[0]} in {first[1]} (rtl {first[2]}, netlist {first[3]}), {run_time:.0f} s")
            else:
                say(f"{label}: pass, {result['cycles']} cycles compared, {run_time:.0f} s")
            changes = ", ".join(f"{name} {count}" for name, count in zip(ACTIVITY_NAMES, result["activity"]))
            started, finished, forward, recompute, backward = result["traffic"]
            say(f"{label}: cycles with a change: {changes}; {result['activity'][4]} posterior and "
                f"{result['activity'][5]} alignment beats; {finished} of {started} batches finished, "
                f"sweeps F {forward} R {recompute} B {backward}")

    # Verdict
    elapsed = time.time() - scan.start_time
    runs = len(args.stimulus) * len(args.seeds)
    failed = [result["label"] for result in results if result["mismatches"]]
    compared = sum(result["cycles"] for result in results)
    summary = (f"{name}: {len(results)} of {runs} runs completed, {len(failed)} differ, {compared} cycles compared, "
               f"build {build_time:.0f} s, total {elapsed:.0f} s")
    lines = [f"{source_netlist} ({stamp})\n", f"RTL {args.source}\n"]
    for result in results:
        first = result["shown"][0][1] if result["shown"] else "-"
        lines.append(f"{result['label']:18s}  {'FAIL' if result['mismatches'] else 'pass'}  {result['cycles']} cycles  "
                     f"{result['mismatch_cycles']} differ  first cycle {result['first']} {first}  "
                     f"{result['time']:.0f} s\n")
    (work / "result.txt").write_text("".join(lines) + "".join(problem + "\n" for problem in problems) + summary + "\n")
    for problem in problems:
        say(problem)
    if problems:
        return fail(summary)
    if failed:
        return fail(f"{', '.join(failed)} differ: {summary}")
    say(f"RTLSIM PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        raise
