#!/usr/bin/env python3
"""Run the testbenches' runs in Poppy, a few at a time, and judge each from its exit and its log."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

MAX_JOBS = 4
PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"
NOTABLE = re.compile(r"error|assert|fatal|watchdog", re.IGNORECASE)


def log_name(name):
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", name.replace("=", "-"))


def command_of(run, simulator, options):
    return (shlex.split(simulator) + ["-f", run["list"], "--top", run["top"], "--timescale", run["timescale"]]
            + shlex.split(options) + run["plusargs"])


def simulate(run, command, log, timeout):
    start = time.monotonic()
    reasons = []
    stdout = stderr = ""
    try:
        # Own process group, so a run that times out is killed with whatever it started.
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   errors="replace", start_new_session=True)
        try:
            stdout, stderr = process.communicate(timeout=timeout)
            if process.returncode != 0:
                reasons.append(f"exit {process.returncode}")
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            stdout, stderr = process.communicate()
            reasons.append(f"timed out after {timeout} s")
    except OSError as error:
        reasons.append(f"simulator did not start: {error}")
    seconds = time.monotonic() - start

    lines = [line.strip() for line in stdout.splitlines() if line.strip()]
    if FAIL_LINE in lines:
        reasons.append(f"printed {FAIL_LINE}")
    if not lines or lines[-1] != PASS_LINE:
        reasons.append(f"last line is not {PASS_LINE}")

    log.write_text(stdout + (f"\n# stderr\n{stderr}" if stderr.strip() else ""))
    notable = [line for line in (stdout + "\n" + stderr).splitlines() if NOTABLE.search(line)][:5]
    return {"run": run, "seconds": seconds, "reasons": reasons, "notable": notable, "log": log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="runs.json of each level")
    parser.add_argument("--simulator", default="poppy sim")
    parser.add_argument("--options", default="", help="words added to every run's command")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--results", help="file to which the lines printed are added")
    options = parser.parse_args()

    if not 1 <= options.jobs <= MAX_JOBS:
        sys.exit(f"sim: --jobs must be 1 to {MAX_JOBS}, because the machine is shared")

    work = []
    for path in options.runs:
        runs = json.loads(Path(path).read_text())
        logs = Path(path).parent / "logs"
        logs.mkdir(parents=True, exist_ok=True)
        for old in logs.glob("*"):
            old.unlink()
        for run in runs:
            command = command_of(run, options.simulator, options.options)
            log = logs / f"{log_name(run['name'])}.log"
            log.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
            work.append((run, command, log))
    if not work:
        sys.exit("sim: no runs")

    output = []

    def say(text):
        print(text, flush=True)
        output.append(text)

    # runs
    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(simulate, run, command, log, options.timeout) for run, command, log in work]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            run = result["run"]
            word = "FAIL" if result["reasons"] else "PASS"
            say(f"{run['level']:<10} {run['name']:<22} {word}  {result['seconds']:6.1f} s")
    wall = time.monotonic() - start

    # summary
    failed = [result for result in results if result["reasons"]]
    for result in failed:
        run = result["run"]
        say(f"FAIL {run['level']} {run['name']}: {', '.join(result['reasons'])} (log {result['log']})")
        for line in result["notable"]:
            say(f"    {line}")
    say(f"sim: {len(results)} runs, {len(results) - len(failed)} passed, {len(failed)} failed, "
        f"{wall:.1f} s with {options.jobs} jobs")
    if options.results:
        with open(options.results, "a") as record:
            record.write("\n".join(output) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
