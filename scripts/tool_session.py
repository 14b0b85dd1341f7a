"""Tool sessions of the timing checks"""

import os
import re
import signal
import subprocess
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def stream(command, output, take, seconds, environment=None, folder=None):
    """Run a tool, write its lines into the open log and hand each to take; returns the exit status"""
    process = subprocess.Popen(command, cwd=folder, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)

    # Kill the whole group, since a compiler or make below the tool keeps the pipe open
    def stop():
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(seconds, stop)
    timer.start()
    try:
        for line in process.stdout:
            output.write(line)
            take(line.rstrip("\n"))
    finally:
        process.wait()
        timer.cancel()
    return process.returncode


class Session(threading.Thread):
    """A Tcl session of one check on its own thread, read by the phase and result lines that it prints"""

    finish_lines = ()
    progress = None
    announce_phases = False
    # Clear this to leave out the exit status that follows a read error, since the Tcl's stop exits with 1.
    report_exit_after_stop = True

    def __init__(self, label, stem, corner, settings):
        super().__init__()
        self.label = label
        self.corner = corner
        self.settings = settings
        self.log = stem + ".log"
        self.report = stem + ".rpt"
        self.problems = []
        self.notes = []
        self.finished = False
        self.phase = "start"

    def execute(self, tool, command, environment, output, start, timeout):
        """Run one tool into the open log within the timeout from start; returns False when it did not start"""
        try:
            status = stream(command, output, self.take, max(1, timeout - (time.time() - start)), environment)
        except OSError as problem:
            self.problems.append(f"{tool} did not start: {problem}")
            return False
        read_error = any(text.startswith("read") for text in self.problems)
        if time.time() - start >= timeout:
            self.problems.append(f"timed out after {timeout} s in phase {self.phase}")
        elif status != 0 and (self.report_exit_after_stop or not read_error):
            self.problems.append(f"{tool} exited with {status} in phase {self.phase}")
        return True

    def take(self, line):
        words = line.split()
        if not words:
            return
        if words[0] == "phase":
            self.phase = words[1]
            if self.announce_phases:
                say(f"[{self.label}] {self.phase}")
        elif words[0] == "failed":
            self.problems.append(f"read error in {line[7:]}")
        elif line in self.finish_lines:
            self.finished = True
        elif self.progress.match(line):
            say(f"[{self.label}] {line}")
        elif re.match(r"(Warning|Error)", line):
            black_box = re.search(r"module (\S+) not found", line)
            if black_box and PHYSICAL_CELLS.match(black_box.group(1)):
                self.notes.append(f"{black_box.group(1)} has no timing view and stays a black box")
            else:
                self.problems.append(self.describe(line))
        else:
            self.take_figures(line, words)

    def describe(self, line):
        return f"{self.phase}: {line}"

    def take_figures(self, line, words):
        pass


def run_sessions(sessions, jobs):
    """Run the sessions in order, at most jobs of them at once, and wait for all"""
    running = []
    for session in sessions:
        while len([thread for thread in running if thread.is_alive()]) >= jobs:
            time.sleep(2)
        session.start()
        running.append(session)
    for session in sessions:
        session.join()
