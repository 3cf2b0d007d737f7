#!/usr/bin/env python3
"""Steps of make ci in lanes side by side: ci_lanes.py --make COMMAND --logs DIR --lane NAME STEPS ..."""

import argparse
import os
import pathlib
import shlex
import signal
import subprocess
import sys
import threading
import time

TAIL_LINES = 30


class Lanes:
    def __init__(self, make, logs, gates):
        self.make = make
        self.logs = logs
        self.gates = gates
        self.output = threading.Lock()
        self.running = {}
        self.passed = []
        self.seconds = {}

    def say(self, *lines):
        with self.output:
            print("\n".join(lines), flush=True)

    def run_step(self, step):
        log = self.logs / f"{step}.log"
        began = time.monotonic()
        with open(log, "w") as out:
            # Each step runs in a session of its own, so that an interrupted
            # CI can end every tool that the step started.
            process = subprocess.Popen(self.make + [step], stdin=subprocess.DEVNULL, stdout=out,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            self.running[step] = process
            status = process.wait()
            del self.running[step]
        return status, round(time.monotonic() - began), log

    def run_lane(self, name, steps):
        began = time.monotonic()
        try:
            self.run_steps(steps)
        finally:
            self.seconds[name] = round(time.monotonic() - began)

    def run_steps(self, steps):
        stopped = False
        for step in steps:
            if stopped:
                self.say(f"ci: {step} not run")
                continue
            try:
                status, seconds, log = self.run_step(step)
            except OSError as error:
                self.say(f"{step}: {error}", f"ci: {step} failed in 0 s")
                stopped = step in self.gates
                continue
            if status == 0:
                self.passed.append(step)
                self.say(f"ci: {step} passed in {seconds} s")
                continue
            tail = log.read_text(errors="replace").splitlines()[-TAIL_LINES:]
            self.say(f"{step}: last {len(tail)} lines of {log}", *[f"    {line}" for line in tail],
                     f"ci: {step} failed in {seconds} s")
            stopped = step in self.gates

    def stop(self, number, frame):
        for process in list(self.running.values()):
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(128 + number)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", required=True, help="command that runs one step, given as its last word")
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--gates", default="", help="steps whose failure leaves the rest of their lane not run")
    parser.add_argument("--lane", nargs=2, action="append", default=[], metavar=("NAME", "STEPS"))
    args = parser.parse_args()

    lanes = [(name, steps.split()) for name, steps in args.lane]
    steps = [step for _, lane in lanes for step in lane]
    twice = sorted({step for step in steps if steps.count(step) > 1})
    if twice:
        sys.exit(f"ci: in more than one place: {' '.join(twice)}")
    gates = set(args.gates.split())
    if gates - set(steps):
        sys.exit(f"ci: a gate in no lane: {' '.join(sorted(gates - set(steps)))}")
    if not steps:
        sys.exit("ci: no step in any lane")

    args.logs.mkdir(parents=True, exist_ok=True)
    runner = Lanes(shlex.split(args.make), args.logs, gates)
    signal.signal(signal.SIGINT, runner.stop)
    signal.signal(signal.SIGTERM, runner.stop)
    load_before = os.getloadavg()[0]
    began = time.monotonic()
    runner.say(f"ci: {len(steps)} steps in {len(lanes)} lanes, logs in {args.logs}")

    threads = [threading.Thread(target=runner.run_lane, args=lane, daemon=True) for lane in lanes]
    for thread in threads:
        thread.start()
    # short joins, so that a signal reaches the main thread
    while any(thread.is_alive() for thread in threads):
        for thread in threads:
            thread.join(timeout=1)

    for name, _ in lanes:
        runner.say(f"ci: lane {name} took {runner.seconds[name]} s")
    runner.say(f"ci: wall time {round(time.monotonic() - began)} s, load average {load_before:.1f}"
               f" at the start and {os.getloadavg()[0]:.1f} at the end")
    # A lane that broke off leaves steps with no verdict, which fail CI too.
    sys.exit(0 if len(runner.passed) == len(steps) else 1)


if __name__ == "__main__":
    main()
