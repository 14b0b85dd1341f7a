#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import os
import re
import sys
import time

# Keep compiled modules out of the checkout
sys.dont_write_bytecode = True

import tool_session  # noqa: E402
from tool_session import BUILD, ROOT, say  # noqa: E402

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


class Session(tool_session.Session):
    """One mode at one corner: the port budgets on the top with the lane views, then sta flat"""

    finish_lines = ("flat timing done", "reference written")
    progress = re.compile(r"(lane instances|cells|clocks|no parasitics|port budgets)")
    announce_phases = True
    report_exit_after_stop = False

    def __init__(self, mode, corner, settings):
        stem = os.path.join(settings.out, f"{mode}_{corner}")
        super().__init__(f"{mode} {corner}", stem, corner, settings)
        self.mode = mode
        self.sdc = stem + ".sdc"
        self.results = {}

    def run(self):
        settings = self.settings
        environment = dict(os.environ, FLAT_MODE=self.mode, FLAT_CORNER=self.corner, FLAT_REPORT=self.report,
                           FLAT_TOP_NETLIST=settings.top_netlist, FLAT_LANE_NETLIST=settings.lane_netlist,
                           FLAT_TOP_SPEF=settings.top_spef or "", FLAT_LANE_SPEF=settings.lane_spef or "",
                           FLAT_CLOCKS=settings.clocks, FLAT_SDC=self.sdc,
                           FLAT_CONSTRAINTS=settings.constraints[self.mode])
        script = os.path.join(ROOT, "scripts", "flat_timing.tcl")
        options = ["-no_init", "-no_splash", "-threads", str(settings.threads), "-exit", script]
        say(f"[{self.label}] started, log {self.log}")
        start = time.time()
        with open(self.log, "w") as output:
            # Resolve the port budgets on the top with the lane views, then time it flat
            reference = dict(environment, FLAT_REFERENCE=self.sdc, FLAT_TOP_DB=settings.top_db,
                             FLAT_LANE_VIEW=os.path.join(settings.lane_views, f"pdd_lane_{self.corner}.lib"))
            self.execute("openroad", [settings.openroad] + options, reference, output, start, settings.timeout)
            if self.finished and not self.problems:
                self.finished = False
                self.execute("sta", [settings.sta] + options, environment, output, start, settings.timeout)
        minutes = (time.time() - start) / 60
        if not self.finished and not self.problems:
            self.problems.append(f"sta stopped in phase {self.phase}")
        say(f"[{self.label}] ended after {minutes:.1f} min")

    def take_figures(self, line, words):
        if words[0] == "result":
            self.results.update(dict(zip(words[1::2], words[2::2])))

    def describe(self, line):
        if self.phase == "constraints":
            return f"constraint not applied flat: {line}"
        return super().describe(line)

    def judge(self, estimate):
        """One result line; returns True when the session passed"""
        results = self.results
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            if key not in results and not self.problems:
                self.problems.append(f"no {key} in the log")
        failures = list(self.problems)
        figures = []
        if "setup_wns" in results and "hold_wns" in results:
            setup_wns, setup_tns = float(results["setup_wns"]), float(results["setup_tns"])
            hold_wns, hold_tns = float(results["hold_wns"]), float(results["hold_tns"])
            figures.append(f"setup WNS {setup_wns:.1f} ps TNS {setup_tns:.1f} ps "
                           f"({results['setup_failing']} endpoints failing), "
                           f"hold WNS {hold_wns:.1f} ps TNS {hold_tns:.1f} ps "
                           f"({results['hold_failing']} endpoints failing)")
            if setup_wns < 0:
                failures.append("setup violated")
            if hold_wns < 0:
                failures.append("hold violated")
        if "unclocked" in results:
            figures.append(f"{results['unclocked']} unclocked register pins, "
                           f"{results['unconstrained']} unconstrained endpoints")
            if int(results["unclocked"]):
                failures.append(f"register clock pins that no clock reaches (list in {self.report}.setup)")
        elif not self.problems:
            failures.append("no count of unclocked registers in the log")
        if estimate:
            figures.append("parasitics not read (estimate)")
        elif "unannotated" in results:
            figures.append(f"{results['unannotated']} loaded nets without full parasitics "
                           f"({results['partially_annotated']} of all drivers partly annotated), "
                           f"{results['unloaded']} unloaded drivers without them")
            if int(results["unannotated"]):
                failures.append(f"{results['unannotated']} loaded nets without full parasitics "
                                f"(list in {self.report}.annotation)")
        elif not self.problems:
            failures.append("no annotation count in the log")
        verdict = "FAIL" if failures else "PASS"
        say(f"{verdict}  {self.label}: {'; '.join(figures) or 'no figures'}")
        for note in sorted(set(self.notes)):
            say(f"      note: {note}")
        for failure in failures[:12]:
            say(f"      {failure}")
        if len(failures) > 12:
            say(f"      and {len(failures) - 12} more, see {self.log}")
        return not failures


def main():
    parser = argparse.ArgumentParser(description="Time the block flat, with every lane instance as gates")
    parser.add_argument("--stepping", choices=["a", "b"], default="a",
                        help="b reads both levels' B folders and B's constraints")
    parser.add_argument("--stage", default="final", help="netlist and SPEF name under build/LEVEL (final, placed)")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef")
    parser.add_argument("--no-spef", action="store_true", help="read no parasitics; the figures are an estimate")
    parser.add_argument("--clocks", choices=["propagated", "ideal"],
                        help="default propagated with parasitics, ideal without")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", help="report folder (default build/checks/flat, flat_b for stepping B)")
    parser.add_argument("--top-db", help="top database for the port budgets (default the stage's)")
    parser.add_argument("--lane-views", help="folder of the lane's timing views (default the lane's build folder)")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    settings = parser.parse_args()

    # Name the inputs
    stepping_suffix = "" if settings.stepping == "a" else "_" + settings.stepping
    level_file = lambda level, suffix: os.path.join(BUILD, level + stepping_suffix, f"{settings.stage}.{suffix}")
    settings.top_netlist = os.path.abspath(settings.top_netlist or level_file("pdd_top", "v"))
    settings.lane_netlist = os.path.abspath(settings.lane_netlist or level_file("pdd_lane", "v"))
    settings.top_db = os.path.abspath(settings.top_db or level_file("pdd_top", "odb"))
    settings.lane_views = os.path.abspath(settings.lane_views or os.path.join(BUILD, "pdd_lane" + stepping_suffix))
    settings.constraints = {mode: os.path.join(ROOT, "flow", "pdd_top", f"{mode}{stepping_suffix}.sdc")
                            for mode in MODES}
    settings.out = os.path.abspath(settings.out or os.path.join(BUILD, "checks", "flat" + stepping_suffix))
    if settings.no_spef:
        settings.top_spef = settings.lane_spef = None
    else:
        settings.top_spef = os.path.abspath(settings.top_spef or level_file("pdd_top", "spef"))
        settings.lane_spef = os.path.abspath(settings.lane_spef or level_file("pdd_lane", "spef"))
    settings.clocks = settings.clocks or ("ideal" if settings.no_spef else "propagated")
    if settings.jobs * settings.threads > 4:
        print(f"FAIL  {settings.jobs} sessions of {settings.threads} threads exceed 4 threads")
        return 1
    os.makedirs(settings.out, exist_ok=True)

    print(f"stepping {settings.stepping.upper()}, constraints "
          f"{', '.join(os.path.relpath(settings.constraints[mode], ROOT) for mode in settings.modes)}")
    print(f"top netlist {settings.top_netlist}")
    print(f"lane netlist {settings.lane_netlist}")
    if settings.no_spef:
        print("no SPEF: wires count as pin loads only, so every figure below is an estimate")
    else:
        print(f"top SPEF {settings.top_spef}")
        print(f"lane SPEF {settings.lane_spef}, once for each lane instance")
    print(f"clocks {settings.clocks}; memories by their typical view, derated by the SDC")
    print(f"port budgets resolved on {settings.top_db} with the lane views in {settings.lane_views}")
    views = [os.path.join(settings.lane_views, f"pdd_lane_{corner}.lib") for corner in settings.corners]
    sdcs = [settings.constraints[mode] for mode in settings.modes]
    missing = [path for path in [settings.top_netlist, settings.lane_netlist, settings.top_spef, settings.lane_spef,
                                 settings.top_db] + views + sdcs
               if path and not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"FAIL  input missing: {path}")
        print("FLAT TIMING FAIL")
        return 1

    # Run one session for each mode and corner
    sessions = [Session(mode, corner, settings) for mode in settings.modes for corner in settings.corners]
    tool_session.run_sessions(sessions, settings.jobs)

    # Judge
    passed = all([session.judge(settings.no_spef) for session in sessions])
    suffix = " (estimate without parasitics)" if settings.no_spef else ""
    print(f"FLAT TIMING {'PASS' if passed else 'FAIL'}{suffix}: {len(sessions)} sessions, reports in {settings.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
