#!/usr/bin/env python3
"""Targets outside sign-off"""

import argparse
import json
import os
import re
import sys
import time

# Keep compiled modules out of the checkout
sys.dont_write_bytecode = True

from tool_session import BUILD, ROOT, stream  # noqa: E402

# Limits
UTILIZATION = {"pdd_lane": 52.0, "pdd_top": 54.0}
# A level more than a point from its target is listed with its reason
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL = 12.0
MAX_SLVT = 25.0
MAX_HOLD_AREA = 10.0
PORT_SKEW_SHARE = 5.0
PIN_EDGE = {"pdd_lane": "east", "pdd_top": "south"}
CORNERS = ["SS", "FF"]

# Transition
# The specification holds clock nets to 60 ps in both steppings. Sign-off judges clock pins at the sinks (at TT), and
# its electrical check read the tree's own buffer and gate inputs against the data limit, so every pin that the timer
# places in the clock network is counted here at SS on the extracted wires. Data transition (120 ps in A, 80 ps in B,
# from each stepping's constraints) is sign-off's and is only reported here.
DATA_SLEW = {"a": 120.0, "b": 80.0}
MAX_CLOCK_SLEW = 60.0
# Stepping B keeps A's utilization, channel, pin, SLVT and hold-buffer targets, since its floorplan is frozen, and adds
# its own moved-cell limit.
MAX_MOVED = 3.0
SLOW_PINS_LISTED = 5


def pending_rows():
    """Rows of the pending list under this check's own keys"""
    rows = {}
    path = os.path.join(ROOT, "signoff", "pending")
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("targets-"):
                    rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def interface_order():
    """Block ports in the interface guide's pin order"""
    with open(os.path.join(ROOT, "doc", "interface.rst")) as file:
        text = file.read()
    table = text.split("Block ports", 1)[1].split("Ingress packets", 1)[0]
    return [match.group(1) for match in re.finditer(r"^``(\w+)``\s+(?:in|out)\s+\d+", table, re.M)]


def bus_of(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Session:
    """One OpenROAD session of the measuring script, at one corner"""

    def __init__(self, level, odb, corner, geometry, spef, timeout, log, stepping):
        self.measured = {}
        self.lines = []
        transition = f"{DATA_SLEW[stepping.name]} {MAX_CLOCK_SLEW}" if geometry else ""
        environment = dict(os.environ, CHECK_LEVEL=level, CHECK_ODB=odb, CHECK_CORNER=corner,
                           CHECK_GEOMETRY="1" if geometry else "0", CHECK_SPEF=spef or "",
                           CHECK_LANE_BUILD=stepping.lane_build, CHECK_SDC=stepping.sdc(level),
                           CHECK_TRANSITION=transition)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                   os.path.join(ROOT, "scripts", "check_targets.tcl")]
        print(f"running openroad on {odb} at {corner}, log {log}", flush=True)
        self.error = None
        start = time.time()
        try:
            with open(log, "w") as output:
                status = stream(command, output, self.take, timeout, environment)
        except OSError as problem:
            self.error = str(problem)
            return
        if time.time() - start >= timeout:
            self.error = f"timed out after {timeout} s"
        elif status != 0:
            self.error = f"openroad exited with {status}"
        if self.error is None and "done" not in self.measured:
            self.error = "openroad stopped before its last measurement"

    def take(self, line):
        words = line.split()
        if not words:
            return
        if words[0] == "measured":
            name = words[1]
            values = dict(zip(words[2::2], words[3::2]))
            self.measured.setdefault(name, []).append(values)
        elif words[0] in ("group", "wanted", "pin", "arrival", "slow"):
            self.lines.append(words)
        elif line == "measurements done":
            self.measured["done"] = [{}]
        elif re.match(r"(measuring|reading|tracing|note|Error|\[ERROR)", line):
            print(f"  {line}", flush=True)


class Stepping:
    """Folders and constraints of one stepping"""

    def __init__(self, name):
        self.name = name
        self.suffix = "" if name == "a" else "_" + name
        self.lane_build = os.path.join(BUILD, "pdd_lane" + self.suffix)

    def folder(self, level):
        return os.path.join(BUILD, level + self.suffix)

    def sdc(self, level):
        return os.path.join(ROOT, "flow", level, f"func{self.suffix}.sdc")


class Targets:
    def __init__(self, level, stepping):
        self.level = level
        self.stepping = stepping
        self.name = level + stepping.suffix
        self.pending = pending_rows()
        self.failures = 0
        self.opened = []

    def result(self, item, passed, text):
        key = f"targets-{self.name}-{item}"
        if not passed and key in self.pending:
            print(f"OPEN  {item}: {text} (pending as {key}: {self.pending[key]})")
            self.opened.append(key)
            return
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
        if not passed:
            self.failures += 1
        if passed and key in self.pending:
            print(f"FAIL  {item}: passes, so its pending row {key} must be removed")
            self.failures += 1

    def unmeasured(self, item, reason):
        print(f"FAIL  {item}: not measured, {reason}")
        self.failures += 1

    def check_utilization(self, figures):
        core = float(figures["core_um2"])
        own = core - float(figures["lanes_um2"])
        used = float(figures["cells_um2"]) + float(figures["memories_um2"])
        utilization = 100.0 * used / own
        target = UTILIZATION[self.level]
        self.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.1f}% of {own:.0f} um2 own core (cells {float(figures['cells_um2']):.0f}, "
                    f"memories {float(figures['memories_um2']):.0f} um2), target {target:.0f}% "
                    f"within {UTILIZATION_TOLERANCE:.0f} points")

    def check_channels(self, lanes, channels):
        if int(lanes["count"]) != 4:
            self.result("channels", False, f"{lanes['count']} lane instances, expected 4")
            return
        stacked = [channel for channel in channels if channel["to"] != "column"]
        column = [channel for channel in channels if channel["to"] == "column"]
        missing = [channel["from"] for channel in column if channel["um"] == "none"]
        if len(stacked) != 2 or missing:
            self.result("channels", False, f"{len(stacked)} stacked lane pairs, expected 2; "
                        f"no column rows beside {missing}")
            return
        widths = [float(channel["um"]) for channel in stacked + column]
        text = ", ".join(f"{channel['from']}-{channel['to']} {float(channel['um']):.2f}"
                         for channel in stacked + column)
        self.result("channels", all(0.0 <= width <= MAX_CHANNEL for width in widths),
                    f"widest {max(widths):.2f} um ({text} um), limit {MAX_CHANNEL:.0f} um")

    def check_slvt(self, figures):
        cells = int(figures["cells"])
        share = 100.0 * int(figures["slvt"]) / cells if cells else 100.0
        self.result("slvt", cells > 0 and share <= MAX_SLVT,
                    f"{share:.2f}% ({figures['slvt']} of {cells} cells, taps left out), limit {MAX_SLVT:.0f}%")

    def check_hold_buffers(self, figures):
        cells = float(figures["cells_um2"])
        share = 100.0 * float(figures["area_um2"]) / cells if cells else 100.0
        self.result("hold-buffers", cells > 0 and share < MAX_HOLD_AREA,
                    f"{share:.2f}% ({figures['count']} buffers, {float(figures['area_um2']):.1f} of "
                    f"{cells:.0f} um2 standard-cell area), limit under {MAX_HOLD_AREA:.0f}%")

    def check_moved(self, path):
        try:
            with open(path) as file:
                figures = json.load(file)
        except (OSError, ValueError) as problem:
            self.unmeasured("moved", f"cannot read {path}: {problem}")
            return
        missing = [key for key in ("cells_moved", "placed_cells", "moved_pct") if key not in figures]
        if missing:
            self.unmeasured("moved", f"{path} has no {', '.join(missing)}")
            return
        moved = int(figures["cells_moved"])
        placed = int(figures["placed_cells"])
        share = 100.0 * moved / placed if placed else 100.0
        agrees = abs(share - float(figures["moved_pct"])) < 0.01
        self.result("moved", placed > 0 and agrees and share <= MAX_MOVED,
                    f"{share:.2f}% ({moved} of {placed} placed cells of stepping A, from {path}), "
                    f"limit {MAX_MOVED:.0f}%" + ("" if agrees else f"; its moved_pct {figures['moved_pct']} differs"))

    def check_transition(self, kind, figures, lines, spef):
        slow = [words for words in lines if words[0] == "slow" and words[1] == kind]
        pins = int(figures["pins"])
        over = int(figures["over"])
        listed = ", ".join(f"{words[3]} {float(words[2]):.1f}" for words in slow[:SLOW_PINS_LISTED])
        text = (f"{over} of {pins} {kind} pins over {float(figures['limit_ps']):.0f} ps at {figures['corner']}, "
                f"worst {float(figures['worst_ps']):.1f} ps, on {spef or 'placement estimates'} with "
                f"{os.path.relpath(self.stepping.sdc(self.level), ROOT)}" + (f"; worst pins {listed}" if over else ""))
        if kind == "data":
            print(f"INFO  data-transition (judged by sign-off): {text}")
        else:
            self.result(f"{kind}-transition", pins > 0 and over == 0, text)

    def check_pins(self, lines):
        groups = {}
        wanted = []
        placed = {}
        for words in lines:
            if words[0] == "group":
                groups[words[1]] = (words[2], words[3].split(","))
            elif words[0] == "wanted":
                wanted.append((words[2], words[1]))
            elif words[0] == "pin":
                placed[words[1]] = (words[2], words[3].split(","), float(words[4]), float(words[5]))
        problems = []
        edge = PIN_EDGE[self.level]
        flow_edges = {group_edge for group_edge, layers in groups.values()}
        if flow_edges != {edge}:
            problems.append(f"the flow places pins on {sorted(flow_edges)}, not the {edge} edge")
        names = [name for name, group in wanted]
        doubled = sorted({name for name in names if names.count(name) > 1})
        unlisted = sorted(set(placed) - set(names))
        absent = sorted(set(names) - set(placed))
        for label, found in (("listed twice", doubled), ("not in the flow's order", unlisted),
                             ("not in the database", absent)):
            if found:
                problems.append(f"{len(found)} {label}: {found[:4]}")
        off_edge = []
        wrong_layer = []
        positions = []
        for name, group in wanted:
            if name not in placed:
                continue
            layer, edges, x, y = placed[name]
            group_edge, layers = groups[group]
            if group_edge not in edges:
                off_edge.append(name)
            if layer not in layers:
                wrong_layer.append(f"{name} on {layer}")
            positions.append((name, y if group_edge in ("east", "west") else x))
        if off_edge:
            problems.append(f"{len(off_edge)} off their edge: {off_edge[:4]}")
        if wrong_layer:
            problems.append(f"{len(wrong_layer)} on another layer: {wrong_layer[:4]}")
        unordered = [positions[i][0] for i in range(1, len(positions)) if positions[i][1] <= positions[i - 1][1]]
        if unordered:
            problems.append(f"{len(unordered)} out of the flow's order along the edge: {unordered[:4]}")
        buses = {}
        for name, position in positions:
            bus, bit = bus_of(name)
            if bit is not None:
                buses.setdefault(bus, []).append((position, bit))
        reversed_buses = [bus for bus, bits in buses.items()
                          if [bit for position, bit in sorted(bits)] != sorted(bit for position, bit in bits)]
        if reversed_buses:
            problems.append(f"bit order not LSB first along the edge: {reversed_buses[:4]}")
        bus_order = []
        for name, group in wanted:
            bus = bus_of(name)[0]
            if not bus_order or bus_order[-1] != bus:
                bus_order.append(bus)
        if self.level == "pdd_top" and bus_order != interface_order():
            problems.append(f"flow order {bus_order} differs from the interface guide's {interface_order()}")
        layers = sorted({layer for group_edge, group_layers in groups.values() for layer in group_layers})
        self.result("pins", not problems,
                    f"{len(placed)} pins ({len(buses)} buses) on the {edge} edge on {','.join(layers)}, "
                    f"LSB first in the flow's order" + (" and the interface guide's" if self.level == "pdd_top" else "")
                    + (f"; {'; '.join(problems)}" if problems else ""))

    def report_skew(self, corner, session):
        registers = session.measured.get("port_registers", [{}])[0]
        everything = session.measured.get("all_registers", [{}])[0]
        clock = session.measured.get("clock", [{}])[0]
        source = session.measured.get("parasitics", [{}])[0].get("source", "?")
        times = [float(words[3]) for words in session.lines if words[0] == "arrival"]
        if not times or "mean_ps" not in everything or "period_ps" not in clock:
            self.unmeasured(f"port-skew {corner}", "no register on a port path has a clock arrival")
            return
        if int(registers.get("unclocked", 0)):
            self.unmeasured(f"port-skew {corner}", f"{registers['unclocked']} port registers have no clock arrival")
            return
        mean = sum(times) / len(times)
        everyone = float(everything["mean_ps"])
        furthest = max(abs(time - everyone) for time in times)
        limit = PORT_SKEW_SHARE / 100.0 * float(clock["period_ps"])
        print(f"INFO  port-skew {corner}: {len(times)} registers on port paths, clock arrival {min(times):.1f} to "
              f"{max(times):.1f} ps (spread {max(times) - min(times):.1f} ps), mean insertion delay {mean:.1f} ps, "
              f"furthest {furthest:.1f} ps from the mean of all {everything['count']} registers ({everyone:.1f} ps); "
              f"limit {limit:.1f} ps ({PORT_SKEW_SHARE:.0f}% of the period), judged by sign-off's clocks check; "
              f"parasitics from {source}"
              + ("; the database has no clock tree yet" if clock.get("tree_buffers") == "0" else ""))

    def run(self, odb, spef, timeout):
        stepping = self.stepping
        print(f"checking targets of {self.name} on {odb}")
        if stepping.name == "b":
            print(f"INFO  stepping B keeps A's utilization, channel, pin, SLVT ({MAX_SLVT:.0f}%), hold-buffer "
                  f"({MAX_HOLD_AREA:.0f}%) and {MAX_CLOCK_SLEW:.0f} ps clock transition targets, and adds its moved "
                  f"cells (at most {MAX_MOVED:.0f}%); its {DATA_SLEW['b']:.0f} ps data transition is sign-off's")
            needed = [odb, spef]
            if self.level == "pdd_top":
                needed += [os.path.join(stepping.lane_build, f"pdd_lane_{corner}.lib") for corner in CORNERS]
            missing = [path for path in needed if not os.path.exists(path)]
            for path in missing:
                self.unmeasured("inputs", f"{path} does not exist")
            if missing:
                self.check_moved(os.path.join(stepping.folder(self.level), "eco.json"))
                return self.verdict()
        if not os.path.exists(odb):
            self.unmeasured("database", f"{odb} does not exist")
            return self.verdict()
        if spef and not os.path.exists(spef):
            self.unmeasured("parasitics", f"{spef} does not exist")
            return self.verdict()
        folder = os.path.join(BUILD, "checks")
        os.makedirs(folder, exist_ok=True)
        sessions = {}
        stem = os.path.splitext(os.path.basename(odb))[0]
        for corner in CORNERS:
            log = os.path.join(folder, f"targets_{self.name}_{stem}_{corner}.log")
            sessions[corner] = Session(self.level, odb, corner, corner == CORNERS[0], spef, timeout, log, stepping)
        first = sessions[CORNERS[0]]
        for corner, session in sessions.items():
            if session.error:
                self.unmeasured(f"openroad at {corner}", session.error)

        # Judge the geometry
        measured = first.measured
        checks = [
            ("utilization", ["utilization"], lambda: self.check_utilization(measured["utilization"][0])),
            ("slvt", ["slvt"], lambda: self.check_slvt(measured["slvt"][0])),
            ("hold-buffers", ["hold_buffers"], lambda: self.check_hold_buffers(measured["hold_buffers"][0])),
        ]
        if self.level == "pdd_top":
            checks.append(("channels", ["lanes", "channel"],
                           lambda: self.check_channels(measured["lanes"][0], measured["channel"])))
        checks.append(("pins", ["done"], lambda: self.check_pins(first.lines)))
        for kind in ("data", "clock"):
            checks.append((f"{kind}-transition", [f"transition_{kind}"],
                           lambda kind=kind: self.check_transition(kind, measured[f"transition_{kind}"][0],
                                                                   first.lines, spef)))
        for item, needs, check in checks:
            if all(need in measured for need in needs):
                check()
            else:
                self.unmeasured(item, "its figures are missing from the openroad log")

        # Judge the moves of the ECO
        if stepping.name == "b":
            self.check_moved(os.path.join(stepping.folder(self.level), "eco.json"))

        # Report the port registers' clock arrivals
        for corner, session in sessions.items():
            if not session.error:
                self.report_skew(corner, session)
        return self.verdict()

    def verdict(self):
        word = "FAIL" if self.failures else ("OPEN" if self.opened else "PASS")
        print(f"TARGETS {word} {self.name}: {self.failures} failed, {len(self.opened)} pending")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure")
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("--stepping", choices=["a", "b"], default="a",
                        help="b reads the level's B folder, its final.spef and B's constraints")
    parser.add_argument("--odb", help="database, by default the level's final.odb")
    parser.add_argument("--spef", help="parasitics, by default the level's final.spef with its final.odb; without it they are estimated from the placement")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    arguments = parser.parse_args()
    stepping = Stepping(arguments.stepping)
    folder = stepping.folder(arguments.level)
    odb = os.path.abspath(arguments.odb or os.path.join(folder, "final.odb"))
    spef = arguments.spef or (os.path.join(folder, "final.spef") if not arguments.odb else None)
    spef = os.path.abspath(spef) if spef else None
    return Targets(arguments.level, stepping).run(odb, spef, arguments.timeout)


if __name__ == "__main__":
    sys.exit(main())
