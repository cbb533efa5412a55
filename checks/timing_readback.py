#!/usr/bin/env python3
"""Read each stand-alone SDC back in a fresh timer session and hold its slack to sign-off's figures."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "checks/timing_readback.tcl"
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
BLOCK_LIBS = {"tr_top": ["{build}/tr_reader/abstract/tr_reader_{corner}.lib"]}

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}


def lint(path):
    """Problems that keep the file from standing alone: sources, procs, variables, paths, bare port delays."""
    problems = []
    commands = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if commands and commands[-1][1].endswith("\\"):
            commands[-1][1] = commands[-1][1][:-1] + " " + line.strip()
        else:
            commands.append([number, line])
    for number, line in commands:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # Names in braces are taken as they stand, so their '$' and '/' are no concern.
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "{}", bare)
            if stripped == bare:
                break
            bare = stripped
        for command in bare.split(";"):
            words = command.split()
            if not words:
                continue
            if words[0] not in SDC_COMMANDS:
                problems.append(f"line {number}: '{words[0]}' is no SDC command")
            for name in re.findall(r"\[\s*(\S+)", command):
                if name not in OBJECT_COMMANDS:
                    problems.append(f"line {number}: '[{name}' is no object query")
            if "$" in command:
                problems.append(f"line {number}: a variable")
            if any(word.startswith(("/", "~")) for word in words):
                problems.append(f"line {number}: a file path")
            if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" not in words:
                problems.append(f"line {number}: port delay without a reference pin")
    return problems


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def stale_inputs(report, level, root):
    """Timing inputs of sign-off's run that have changed since. The report names them from
    the folder where sign-off ran, which for a patched copy of the tree is not this one."""
    changed = []
    for name, recorded in report.get("inputs", {}).items():
        if re.search(rf"(^|/)constraints/{level}_", name) or re.match(r"build/.*\.(def|lib)$", name):
            path = Path(root) / name
            if not path.exists() or digest(path) != recorded:
                changed.append(name)
    return changed


def run_session(args, level, mode, corner):
    fields = {"build": args.build, "level": level, "mode": mode, "corner": corner}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = work / f"{level}_{mode}_{corner}"
    sdc = Path(args.sdc.format(**fields))
    result = {"level": level, "mode": mode, "corner": corner, "sdc": sdc, "problems": [], "slack": {}}
    if not sdc.exists():
        result["problems"].append(f"missing {sdc}")
        return result
    result["problems"] += [f"{sdc.name} {problem}" for problem in lint(sdc)]

    env = dict(os.environ)
    env.update({
        "READBACK_LEVEL": level,
        "READBACK_CORNER": corner,
        "READBACK_SDC": str(sdc),
        "READBACK_NETLIST": args.netlist.format(**fields),
        "READBACK_SPEF": args.spef.format(**fields),
        "READBACK_BLOCK_LIBS": " ".join(lib.format(**fields) for lib in BLOCK_LIBS.get(level, [])),
        "READBACK_REPORT": f"{stem}.rpt",
    })
    command = shlex.split(args.sta) + [str(SESSION)]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout if isinstance(expired.stdout, str) else (expired.stdout or b"").decode(errors="replace")
        status = f"time-out after {args.timeout} s"
    except OSError as error:
        output, status = "", str(error)
    Path(f"{stem}.log").write_text(output)

    for line in output.splitlines():
        if match := re.match(r"timing_readback problem: (.*)", line):
            result["problems"].append(match.group(1))
        elif match := re.match(r"timing_readback (setup|hold) (\S+)$", line):
            result["slack"][match.group(1)] = float(match.group(2))
        elif re.match(r"Error\b", line):
            result["problems"].append(line.strip())
    if status != 0 or "timing_readback done" not in output:
        result["problems"].append(f"the session did not finish (exit {status}), see {stem}.log")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/timing_readback")
    parser.add_argument("--levels", nargs="+", default=["tr_reader", "tr_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--sdc", default="{build}/{level}/handoff_sdc/{level}_{mode}_{corner}.sdc")
    parser.add_argument("--netlist", default="{build}/{level}/final.v")
    parser.add_argument("--spef", default="{build}/{level}/final.spef")
    parser.add_argument("--signoff", default="{build}/signoff/{level}/report.json")
    parser.add_argument("--inputs-root", default=str(ROOT),
                        help="folder where sign-off ran, from which its report names its inputs")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    failures = []
    figures = {}
    for level in args.levels:
        path = Path(args.signoff.format(build=args.build, level=level))
        if not path.exists():
            failures.append(f"{level}: missing sign-off report {path}")
            continue
        report = json.loads(path.read_text())
        figures[level] = report.get("figures", {})
        for name in stale_inputs(report, level, args.inputs_root):
            failures.append(f"{level}: {name} has changed since sign-off's run")

    sessions = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    print(f"{'level':10s} {'mode':6s} {'corner':8s} {'check':6s} {'read-back ps':>13s} {'sign-off ps':>12s} {'diff ps':>9s}  result")
    for result in results:
        label = f"{result['level']} {result['mode']} {result['corner']}"
        failures += [f"{label}: {problem}" for problem in result["problems"]]
        code = CORNER_CODES.get(result["corner"], result["corner"])
        for check in ("setup", "hold"):
            key = f"{check}_slack_{result['mode']}_{code}_ns"
            value = figures.get(result["level"], {}).get(key)
            measured = result["slack"].get(check)
            reference = None if value is None else 1000.0 * value
            difference = ""
            if measured is None or reference is None:
                verdict = "FAIL"
                missing = f"no {check} slack from the session" if measured is None else f"sign-off's report has no {key}"
                failures.append(f"{label}: {missing}")
            else:
                delta = measured - reference
                verdict = "PASS" if abs(delta) <= args.tolerance_ps else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{label}: {check} slack {measured:.4f} ps against sign-off's {reference:.4f} ps")
                difference = f"{delta:+.4f}"
            print(f"{result['level']:10s} {result['mode']:6s} {result['corner']:8s} {check:6s} "
                  f"{'' if measured is None else f'{measured:.4f}':>13s} "
                  f"{'' if reference is None else f'{reference:.4f}':>12s} {difference:>9s}  {verdict}")

    for failure in failures:
        print(f"timing_readback: {failure}")
    if failures:
        print(f"timing_readback: FAIL, {len(failures)} problems")
        return 1
    print(f"timing_readback: PASS, {len(results)} sessions within {args.tolerance_ps} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
