#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
LEVELS = ["pdd_lane", "pdd_top"]
STEPPINGS = {"a": "", "b": "_b"}
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]

SESSION = r"""# Hand-off session

source $::env(FLOW_LIB)/setup.tcl
set task $::env(HANDOFF_TASK)

# Write the physical abstract
if {$task eq "lef"} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  puts "handoff done"
  exit
}

# Read the routed level with its extracted parasitics at one corner
# The clock arrivals are taken without the SDC's driver on the clock port, which the chip top replaces with its own.
if {$task eq "clock"} {
  set writing_views 1
}
read_db $::env(HANDOFF_DB)
read_timing_views $::env(HANDOFF_CORNER)
if {[info exists missing_views]} {
  puts "handoff failed: no timing view [join $missing_views {, }]"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as resolved on this layout
if {$task eq "sdc"} {
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
  puts "handoff done"
  exit
}

# Sort the clock pins into the level's own registers, its clock gates, its memories and its lanes
# The derates are set aside, so that the spread is the tree's own and not the 5% variation.
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "pdd_lane"} {
    set group lanes
  } elseif {[string match fakeram* $master]} {
    set group memories
  } elseif {[string match ICG* $master]} {
    set group gates
  } else {
    set group registers
  }
  dict lappend arrivals $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Write the earliest, mean and latest rising arrival of each group in ps
set file [open $::env(HANDOFF_OUT) w]
puts $file "# corner $::env(HANDOFF_CORNER), clocks [lmap clock [all_clocks] {get_name $clock}], from the clk pin without a driver or derates"
puts $file [format "%-10s %6s %9s %9s %9s" group pins earliest mean latest]
dict for {group pairs} $arrivals {
  set early [lmap pair $pairs {lindex $pair 0}]
  set late [lmap pair $pairs {lindex $pair 1}]
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  }
  puts $file [format "%-10s %6d %9.1f %9.1f %9.1f" $group [llength $pairs] \
    [tcl::mathfunc::min {*}$early] [expr {$sum / [llength $pairs]}] [tcl::mathfunc::max {*}$late]]
}
close $file
puts "handoff done"
"""


def say(text):
    print(text, flush=True)


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Delivery:
    """The views of one level at one stepping"""

    def __init__(self, level, stepping, settings):
        self.level = level
        self.stepping = stepping
        self.settings = settings
        suffix = STEPPINGS[stepping]
        self.label = f"{level}_{stepping}"
        self.folder = os.path.join(settings.build, level + suffix)
        self.lane_folder = os.path.join(settings.build, "pdd_lane" + suffix)
        self.parasitics = os.path.join(settings.signoff, level + suffix, "parasitics")
        self.sdc = {mode: os.path.join(ROOT, "flow", level, f"{mode}{suffix}.sdc") for mode in MODES}
        self.out = os.path.join(settings.out, self.label)
        self.work = os.path.join(settings.out, "work", self.label)
        self.failures = []
        self.manifest = []

    def fail(self, item, reason):
        self.failures.append(f"{item}: {reason}")
        say(f"[{self.label}] FAIL {item}: {reason}")

    def need(self, item, path, hint=""):
        """True when the input exists; a missing input fails its item"""
        if os.path.isfile(path):
            return True
        self.fail(item, f"{path} does not exist{hint}")
        return False

    def deliver(self, item, source, name, hint=""):
        if not self.need(item, source, hint):
            return
        target = os.path.join(self.out, name)
        shutil.copyfile(source, target)
        self.manifest.append((name, source))
        say(f"[{self.label}] {item}: {name} from {source}")

    def session(self, item, script, environment, log, target):
        """One openroad session; True when it ended and wrote its target"""
        command = [self.settings.openroad, "-no_init", "-no_splash", "-threads", str(self.settings.threads),
                   "-exit", "-log", log, script]
        environment = dict(os.environ, THREADS=str(self.settings.threads), **environment)
        if os.path.exists(target):
            os.remove(target)
        start = time.time()
        with open(log + ".out", "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        with open(log + ".out") as output:
            text = output.read()
        errors = [line for line in text.splitlines() if re.match(r"(\[?ERROR|Error|handoff failed)", line)]
        if result.returncode != 0 or errors or not os.path.isfile(target):
            reason = errors[0] if errors else f"openroad exited with {result.returncode}"
            self.fail(item, f"{reason} (log {log}.out)")
            return False
        say(f"[{self.label}] {item}: written in {minutes:.1f} min")
        return True

    def run_session(self, item, task, target, corner="SS", mode="func"):
        environment = {
            "FLOW_LIB": os.path.join(ROOT, "flow", "lib"),
            "LEVEL": self.level,
            "BUILD": self.work,
            "LANE_BUILD": self.lane_folder,
            "HANDOFF_TASK": task,
            "HANDOFF_DB": os.path.join(self.folder, "final.odb"),
            "HANDOFF_CORNER": corner,
            "HANDOFF_SPEF": os.path.join(self.parasitics, f"{corner}.spef"),
            "HANDOFF_SDC": self.sdc[mode],
            "HANDOFF_OUT": target,
        }
        if not self.need(item, environment["HANDOFF_DB"]):
            return False
        if task != "lef" and not (self.need(item, environment["HANDOFF_SPEF"]) and self.need(item, self.sdc[mode])):
            return False
        log = os.path.join(self.work, f"{task}_{corner}_{mode}.log")
        return self.session(item, self.settings.session_script, environment, log, target)

    def build(self):
        # Start from an empty folder, so that no view of an earlier run is left beside a failed one
        shutil.rmtree(self.out, ignore_errors=True)
        os.makedirs(self.out)
        os.makedirs(self.work, exist_ok=True)
        level = self.level
        say(f"[{self.label}] from {self.folder}, parasitics from {self.parasitics}")

        # Layout, netlist and parasitics
        self.deliver("gds", os.path.join(self.folder, "final.gds"), f"{level}.gds")
        self.deliver("netlist", os.path.join(self.folder, "final.v"), f"{level}.v")
        run = "make signoff" if self.stepping == "a" else "make signoff-b"
        for corner in CORNERS:
            self.deliver(f"spef {corner}", os.path.join(self.parasitics, f"{corner}.spef"), f"{level}_{corner}.spef",
                         f"; the SPEF files come from the level's sign-off run ({run})")

        # Lane abstracts, which the lane's flow writes
        # Stepping B keeps the lane's pins and grid, so stepping A's physical abstract serves both.
        if level == "pdd_lane":
            self.deliver("lef", os.path.join(self.settings.build, "pdd_lane", "pdd_lane.lef"), "pdd_lane.lef")
            for corner in CORNERS:
                self.deliver(f"liberty {corner}", os.path.join(self.folder, f"pdd_lane_{corner}.lib"),
                             f"pdd_lane_{corner}.lib")

        # Top abstracts, one corner a session
        # The lane's view script reads the database and SPEF under BUILD/LEVEL, so each stepping's files are linked
        # into a work folder of that name. It reads the functional constraints of stepping A, which differ from B's
        # only in the hold uncertainty and the transition limit; neither enters a view, whose check arcs it rewrites
        # from measured margins.
        else:
            target = os.path.join(self.out, "pdd_top.lef")
            if self.run_session("lef", "lef", target):
                self.manifest.append(("pdd_top.lef", "write_abstract_lef"))
            stage = os.path.join(self.work, "pdd_top")
            os.makedirs(stage, exist_ok=True)
            for name in ("final.odb", "final.spef"):
                link = os.path.join(stage, name)
                if os.path.lexists(link):
                    os.remove(link)
                if self.need(f"liberty {name}", os.path.join(self.folder, name)):
                    os.symlink(os.path.join(self.folder, name), link)
            for corner in CORNERS:
                item = f"liberty {corner}"
                if not self.need(item, os.path.join(self.lane_folder, f"pdd_lane_{corner}.lib")):
                    continue
                view = os.path.join(stage, f"pdd_top_{corner}.lib")
                environment = {"LEVEL": "pdd_top", "STAGE": "final", "CORNER": corner, "BUILD": self.work,
                               "LANE_BUILD": self.lane_folder}
                log = os.path.join(self.work, f"abstract_{corner}.log")
                if self.session(item, os.path.join(ROOT, "flow", "lib", "abstract.tcl"), environment, log, view):
                    shutil.copyfile(view, os.path.join(self.out, f"pdd_top_{corner}.lib"))
                    self.manifest.append((f"pdd_top_{corner}.lib", "write_timing_model with measured margins"))

        # Stand-alone constraints of each mode
        # They are written after the mode's SDC is read on the routed level, so that every port budget stands as a
        # number against its reference register and nothing is sourced.
        for mode in MODES:
            item = f"sdc {mode}"
            target = os.path.join(self.out, f"{level}_{mode}.sdc")
            if not self.run_session(item, "sdc", target, mode=mode):
                continue
            with open(target) as file:
                text = file.read()
            if re.search(r"^\s*source\b", text, re.MULTILINE) or "/opt/" in text:
                self.fail(item, f"{target} still sources a file or names /opt")
                continue
            self.manifest.append((f"{level}_{mode}.sdc", f"write_sdc after {os.path.relpath(self.sdc[mode], ROOT)}"))

        # Clock arrivals at each corner
        for corner in CORNERS:
            target = os.path.join(self.out, f"clock_{corner}.txt")
            if self.run_session(f"clock {corner}", "clock", target, corner=corner):
                self.manifest.append((f"clock_{corner}.txt", "clock arrivals"))

        # List what was delivered
        with open(os.path.join(self.out, "MANIFEST"), "w") as file:
            for name, source in self.manifest:
                file.write(f"{digest(os.path.join(self.out, name))}  {name}  {source}\n")
            for failure in self.failures:
                file.write(f"missing  {failure}\n")
        verdict = "FAIL" if self.failures else "PASS"
        say(f"{verdict}  {self.label}: {len(self.manifest)} files in {self.out}, {len(self.failures)} failed")
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels and both steppings")
    parser.add_argument("--build", default=BUILD, help="build folder of the levels")
    parser.add_argument("--signoff", help="folder of the sign-off runs (default BUILD/signoff)")
    parser.add_argument("--out", help="hand-off folder (default BUILD/handoff)")
    parser.add_argument("--only", nargs="+", choices=[f"{level}_{stepping}" for stepping in STEPPINGS for level in LEVELS])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    settings = parser.parse_args()
    settings.build = os.path.abspath(settings.build)
    settings.signoff = os.path.abspath(settings.signoff or os.path.join(settings.build, "signoff"))
    settings.out = os.path.abspath(settings.out or os.path.join(settings.build, "handoff"))
    if "FLOW_HOME" not in os.environ:
        print("FAIL  FLOW_HOME must name the OpenROAD-flow-scripts flow folder")
        return 1

    # Write the session script once
    os.makedirs(os.path.join(settings.out, "work"), exist_ok=True)
    settings.session_script = os.path.join(settings.out, "work", "session.tcl")
    with open(settings.session_script, "w") as file:
        file.write(SESSION)

    passed = []
    for stepping in STEPPINGS:
        for level in LEVELS:
            label = f"{level}_{stepping}"
            if settings.only and label not in settings.only:
                continue
            passed.append(Delivery(level, stepping, settings).build())
    if all(passed):
        print(f"HANDOFF PASS: {len(passed)} deliveries in {settings.out}")
        return 0
    print(f"HANDOFF FAIL: {passed.count(False)} of {len(passed)} deliveries incomplete")
    return 1


if __name__ == "__main__":
    sys.exit(main())
