#!/usr/bin/env python3
"""Timing abstract accuracy"""

import argparse
import csv
import os
import re
import sys
import time

# Keep compiled modules out of the checkout
sys.dont_write_bytecode = True

import tool_session  # noqa: E402
from tool_session import BUILD, ROOT, say  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
QUANTITIES = ["setup", "hold", "late", "early"]
PERIOD_PS = 1066.6

CONTEXT = """# Context of the abstract accuracy check

# Clock
# The clock is ideal at the port and propagated inside. OpenSTA takes an abstract's insertion delay out of its arcs
# when the clock is ideal, so the abstract side must propagate it too.
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [get_clocks clk]

# Mode
# Hold scan_en low, as the abstracts are written in mode func.
set_case_analysis 0 [get_ports scan_en]

# Port environment
{drive}
set_load {load} [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Variation
# The same 5% as the levels' own constraints. Derates reach the abstract's clock-to-output arcs but not its check
# arcs, which hold margins measured with these derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram_*]
"""

STATES = ("connected", "constant", "unconnected")


def write_wrapper(view, level, path):
    """A one-cell netlist around the abstract, with the abstract's own ports"""
    with open(view) as file:
        text = file.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE)
    if cells != [level]:
        raise ValueError(f"{view} holds cells {cells}, expected {level} alone")
    ranges = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type\s*\(\s*"([^"]+)"\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text)}
    ports = []
    bus = None
    depth = 0
    for line in text.splitlines():
        found = re.match(r'\s*bus\s*\(\s*"([^"]+)"\s*\)', line)
        if found:
            bus = [found.group(1), None, None]
            bus_depth = depth
        found = re.match(r'\s*pin\s*\(\s*"([^"]+)"\s*\)', line)
        if found and bus is None:
            ports.append([found.group(1), None, None])
        found = re.match(r"\s*bus_type\s*:\s*\"?([^\";\s]+)", line)
        if found and bus is not None:
            bus[2] = ranges[found.group(1)]
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found:
            if bus is not None and bus[1] is None:
                bus[1] = found.group(1)
            elif bus is None and ports and ports[-1][1] is None:
                ports[-1][1] = found.group(1)
        depth += line.count("{") - line.count("}")
        if bus is not None and depth <= bus_depth:
            ports.append(bus)
            bus = None
    if not ports or any(direction not in ("input", "output") for _, direction, _ in ports):
        raise ValueError(f"{view}: ports without a direction")
    lines = [f"module {level}_abstract ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} [{width[0]}:{width[1]}] {name};" if width else f"  {direction} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {level} u_abstract ({connections});", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return len(ports)


class Session(tool_session.Session):
    """One side at one corner: the level flat with its parasitics, or its abstract alone"""

    finish_lines = ("accuracy session done",)
    progress = re.compile(r"(cells|lane instances|clocks|ports timed)")

    def __init__(self, side, corner, settings):
        stem = os.path.join(settings.out, f"{settings.level}_{corner}_{side}")
        super().__init__(f"{settings.level} {corner} {side}", stem, corner, settings)
        self.side = side
        self.wrapper = stem + ".v"
        self.ports = {}
        self.annotation = None

    def run(self):
        settings = self.settings
        environment = dict(os.environ, ACCURACY_SIDE=self.side, ACCURACY_LEVEL=settings.level,
                           ACCURACY_CORNER=self.corner, ACCURACY_SDC=settings.context,
                           ACCURACY_REPORT=self.report)
        if self.side == "flat":
            environment.update(ACCURACY_NETLIST=settings.netlist, ACCURACY_SPEF=settings.spef,
                               ACCURACY_LANE_NETLIST=settings.lane_netlist or "",
                               ACCURACY_LANE_SPEF=settings.lane_spef or "")
        else:
            view = settings.views[self.corner]
            try:
                count = write_wrapper(view, settings.level, self.wrapper)
            except (OSError, ValueError, KeyError) as problem:
                self.problems.append(f"wrapper not written: {problem}")
                return
            say(f"[{self.label}] wrapper with {count} ports around {view}")
            environment.update(ACCURACY_VIEW=view, ACCURACY_WRAPPER=self.wrapper)
        script = os.path.join(ROOT, "scripts", "abstract_accuracy.tcl")
        command = [settings.sta, "-no_init", "-no_splash", "-threads", str(settings.threads), "-exit", script]
        say(f"[{self.label}] started, log {self.log}")
        start = time.time()
        with open(self.log, "w") as output:
            if not self.execute("sta", command, environment, output, start, settings.timeout):
                return
        if not self.finished and not self.problems:
            self.problems.append(f"sta stopped in phase {self.phase}")
        say(f"[{self.label}] ended after {(time.time() - start) / 60:.1f} min, {len(self.ports)} ports")

    def take_figures(self, line, words):
        if words[0] == "port":
            self.take_port(line, words)
        elif words[0] == "annotation":
            self.annotation = dict(zip(words[1::2], (int(word) for word in words[2::2])))

    def take_port(self, line, words):
        """One port line: port NAME DIRECTION STATE KEY VALUE KEY VALUE"""
        names = {"input": ("setup", "hold"), "output": ("late", "early")}
        if (len(words) != 8 or words[2] not in names or words[3] not in STATES
                or tuple(words[4::2]) != names[words[2]]):
            self.problems.append(f"unparsed line: {line}")
            return
        figures = {}
        for key, value in zip(words[4::2], words[5::2]):
            if value == "-":
                figures[key] = None
                continue
            try:
                figures[key] = float(value)
            except ValueError:
                self.problems.append(f"unparsed line: {line}")
                return
        self.ports[words[1]] = (words[2], words[3], figures)


def optimism(quantity, difference):
    """How much better the abstract looks than flat, in ps: slack above, late arrival below, early arrival above"""
    return -difference if quantity == "late" else difference


def compare(flat, abstract, corner):
    """Rows of every port and quantity, the ports that one side alone times, and those that neither times"""
    rows = []
    one_sided = []
    neither = []
    for name in sorted(set(flat.ports) | set(abstract.ports)):
        if name not in flat.ports or name not in abstract.ports:
            side, other = (flat, "flat") if name in flat.ports else (abstract, "abstract")
            direction, state, figures = side.ports[name]
            if any(value is not None for value in figures.values()):
                one_sided.append((name, "port", f"{other} alone has the port"))
            else:
                explained = state != "connected" or other == "abstract"
                neither.append((name, f"{direction} of the {other} alone, untimed there", explained))
            continue
        direction, state, flat_figures = flat.ports[name]
        other_direction, _, abstract_figures = abstract.ports[name]
        if direction != other_direction:
            one_sided.append((name, "direction", f"flat {direction}, abstract {other_direction}"))
            continue
        timed = False
        for quantity, flat_value in flat_figures.items():
            abstract_value = abstract_figures[quantity]
            if flat_value is None and abstract_value is None:
                continue
            timed = True
            if flat_value is None or abstract_value is None:
                one_sided.append((name, quantity, "flat" if flat_value is not None else "abstract"))
                continue
            difference = abstract_value - flat_value
            rows.append({"corner": corner, "port": name, "direction": direction, "quantity": quantity,
                         "flat_ps": flat_value, "abstract_ps": abstract_value, "difference_ps": difference,
                         "optimism_ps": optimism(quantity, difference)})
        if not timed:
            neither.append((name, f"{direction}, {state} in the netlist", state != "connected"))
    return rows, one_sided, neither


def summarize(rows, one_sided, neither, settings, corner):
    """Figures of one corner and the reasons it fails"""
    lines = [f"{settings.level} at {corner}, bound {settings.bound_ps:.1f} ps on optimism", ""]
    lines.append(f"{'quantity':<8} {'ports':>6} {'worst |diff|':>13} {'mean |diff|':>12} "
                 f"{'most optimistic':>16} {'most pessimistic':>17}")
    failures = []
    for quantity in QUANTITIES:
        chosen = [row for row in rows if row["quantity"] == quantity]
        if not chosen:
            lines.append(f"{quantity:<8} {0:>6} {'-':>13} {'-':>12} {'-':>16} {'-':>17}")
            continue
        worst = max(chosen, key=lambda row: abs(row["difference_ps"]))
        mean = sum(abs(row["difference_ps"]) for row in chosen) / len(chosen)
        optimistic = max(chosen, key=lambda row: row["optimism_ps"])
        pessimistic = min(chosen, key=lambda row: row["optimism_ps"])
        lines.append(f"{quantity:<8} {len(chosen):>6} {worst['difference_ps']:>+13.1f} {mean:>12.1f} "
                     f"{max(optimistic['optimism_ps'], 0):>16.1f} {max(-pessimistic['optimism_ps'], 0):>17.1f}")
        for row in sorted(chosen, key=lambda row: -row["optimism_ps"]):
            if row["optimism_ps"] <= settings.bound_ps:
                break
            failures.append(f"{quantity}: {row['port']} is {row['optimism_ps']:.1f} ps optimistic")
    compared = len({row["port"] for row in rows})
    lines += ["", f"ports compared: {compared}; timed on one side only: {len(one_sided)}; "
              f"timed on neither side: {len(neither)}"]
    for name, quantity, where in one_sided:
        lines.append(f"  one side only: {name} {quantity} ({where})")
        failures.append(f"{name} {quantity} timed on one side only ({where})")
    # Accept a port that neither side times where the netlist holds it constant or leaves it unconnected
    for name, reason, explained in neither:
        lines.append(f"  neither side: {name} ({reason})")
        if not explained:
            failures.append(f"{name} timed on neither side ({reason})")

    # List the five ports with the largest difference, every quantity of each
    by_port = {}
    for row in rows:
        by_port.setdefault(row["port"], []).append(row)
    ranked = sorted(by_port, key=lambda port: -max(abs(row["difference_ps"]) for row in by_port[port]))
    lines += ["", "five worst ports, abstract minus flat in ps (optimism: how much better the abstract looks):"]
    for port in ranked[:5]:
        for row in by_port[port]:
            lines.append(f"  {port:<24} {row['quantity']:<6} flat {row['flat_ps']:9.1f}  abstract "
                         f"{row['abstract_ps']:9.1f}  difference {row['difference_ps']:+7.1f}  "
                         f"optimism {row['optimism_ps']:+7.1f}")
    return lines, failures, compared


def main():
    parser = argparse.ArgumentParser(description="Time a level flat and as its abstract, port by port")
    parser.add_argument("--level", required=True, choices=["pdd_lane", "pdd_top"])
    parser.add_argument("--views", help="folder of the level's LEVEL_CORNER.lib (default BUILD/LEVEL)")
    parser.add_argument("--netlist", help="the level's gate netlist (default BUILD/LEVEL/final.v)")
    parser.add_argument("--spef", help="the level's parasitics (default BUILD/LEVEL/final.spef)")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top (default BUILD/pdd_lane/final.v)")
    parser.add_argument("--lane-spef", help="the lane's parasitics, for the top (default BUILD/pdd_lane/final.spef)")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--bound-ps", type=float, default=10.0, help="largest optimism allowed at any port")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS)
    parser.add_argument("--transition-ps", type=float, default=20.0, help="transition at every input but the clock")
    parser.add_argument("--driver", help="drive every input but the clock by this cell, in place of the transition")
    parser.add_argument("--load-ff", type=float, default=2.0, help="load on every output")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", help="report folder (default BUILD/checks/abstract_LEVEL)")
    parser.add_argument("--sta", default="sta")
    settings = parser.parse_args()

    # Name the inputs
    level = settings.level
    level_folder = os.path.join(BUILD, level)
    settings.netlist = os.path.abspath(settings.netlist or os.path.join(level_folder, "final.v"))
    settings.spef = os.path.abspath(settings.spef or os.path.join(level_folder, "final.spef"))
    views = os.path.abspath(settings.views or level_folder)
    settings.views = {corner: os.path.join(views, f"{level}_{corner}.lib") for corner in settings.corners}
    inputs = [settings.netlist, settings.spef] + list(settings.views.values())
    if level == "pdd_top":
        lane_folder = os.path.join(BUILD, "pdd_lane")
        settings.lane_netlist = os.path.abspath(settings.lane_netlist or os.path.join(lane_folder, "final.v"))
        settings.lane_spef = os.path.abspath(settings.lane_spef or os.path.join(lane_folder, "final.spef"))
        inputs += [settings.lane_netlist, settings.lane_spef]
    settings.out = os.path.abspath(settings.out or os.path.join(BUILD, "checks", f"abstract_{level}"))
    if settings.jobs > 2 or settings.threads > 2:
        print(f"FAIL  {settings.jobs} sessions of {settings.threads} threads exceed 2 sessions of 2 threads")
        return 1
    os.makedirs(settings.out, exist_ok=True)

    print(f"{level} netlist {settings.netlist}")
    print(f"{level} SPEF {settings.spef}")
    if level == "pdd_top":
        print(f"lane netlist {settings.lane_netlist}, SPEF {settings.lane_spef}, once for each lane instance")
    for corner, view in settings.views.items():
        print(f"abstract {corner} {view}")
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL  input missing: {path}")
        print("ABSTRACT ACCURACY FAIL")
        return 1

    # Write the context
    settings.context = os.path.join(settings.out, "context.sdc")
    if settings.driver:
        drive = f"set_driving_cell -lib_cell {settings.driver} [all_inputs -no_clocks]"
        driven = f"{settings.driver} at every input"
    else:
        drive = f"set_input_transition {settings.transition_ps} [all_inputs -no_clocks]"
        driven = f"{settings.transition_ps} ps at every input"
    with open(settings.context, "w") as file:
        file.write(CONTEXT.format(period=settings.period_ps, drive=drive, load=settings.load_ff))
    print(f"context {settings.context}: clk at {settings.period_ps} ps ideal at the port, "
          f"{driven}, {settings.load_ff} fF on every output, port delays 0")

    # Time both sides of every corner
    sessions = {(corner, side): Session(side, corner, settings) for corner in settings.corners
                for side in ("flat", "abstract")}
    tool_session.run_sessions(list(sessions.values()), settings.jobs)

    # Compare port by port
    passed = True
    table = []
    summary = [f"Abstract accuracy of {level}", "",
               f"netlist {settings.netlist}", f"parasitics {settings.spef}"]
    if level == "pdd_top":
        summary.append(f"lane netlist {settings.lane_netlist}, parasitics {settings.lane_spef}")
    summary += [f"context {settings.context}", ""]
    for corner in settings.corners:
        flat, abstract = sessions[(corner, "flat")], sessions[(corner, "abstract")]
        failures = [f"{session.side}: {problem}" for session in (flat, abstract) for problem in session.problems]
        annotation = flat.annotation
        if annotation is None:
            failures.append("flat: no annotation count in the log")
        elif annotation["unannotated_loaded"]:
            failures.append(f"flat: {annotation['unannotated_loaded']} loaded nets without full parasitics")
        rows, one_sided, neither = compare(flat, abstract, corner)
        lines, judged, compared = summarize(rows, one_sided, neither, settings, corner)
        failures += judged
        if not rows:
            failures.append("no port compared")
        table += rows
        verdict = "FAIL" if failures else "PASS"
        passed = passed and not failures
        summary += lines
        summary += [f"verdict {verdict}"] + [f"  {failure}" for failure in failures] + [""]
        figures = {}
        for quantity in QUANTITIES:
            chosen = [row for row in rows if row["quantity"] == quantity]
            if chosen:
                figures[quantity] = max(chosen, key=lambda row: row["optimism_ps"])["optimism_ps"]
        worst = ", ".join(f"{quantity} {value:+.1f}" for quantity, value in figures.items())
        say(f"{verdict}  {level} {corner}: {compared} ports compared, {len(one_sided)} timed on one side only; "
            f"most optimistic (ps) {worst or 'none'}")
        for note in sorted(set(flat.notes + abstract.notes)):
            say(f"      note: {note}")
        for failure in failures[:12]:
            say(f"      {failure}")
        if len(failures) > 12:
            say(f"      and {len(failures) - 12} more, see {settings.out}/summary.txt")

    # Write the reports
    with open(os.path.join(settings.out, "ports.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["corner", "port", "direction", "quantity", "flat_ps",
                                                  "abstract_ps", "difference_ps", "optimism_ps"])
        writer.writeheader()
        for row in table:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    with open(os.path.join(settings.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary))
    print(f"ABSTRACT ACCURACY {'PASS' if passed else 'FAIL'}: {level}, {len(settings.corners)} corners, "
          f"reports in {settings.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
