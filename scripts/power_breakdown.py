#!/usr/bin/env python3
"""Sum a sign-off power report by unit and by kind of cell.

Usage: power_breakdown.py RUN_FOLDER [--config signoff/LEVEL.toml] [--levels BUILD/signoff]

RUN_FOLDER is a level's sign-off folder (power/instances.tsv, layout/final.v,
report.json). Cells whose names carry no hierarchy (repair, hold and port buffers,
remapped gates) are given the unit of the first named cell that they drive. The
difference between the report's total and the sum over the instances must be the
power that the configuration adds to each macro, which --config gives. Exits 1 on a
damaged table or an unexplained difference.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macro", "flip-flop", "clock gate", "buffer and inverter", "other logic"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|.*_clk\d*$|.*_delay_\d+$)")
UNNAMED = "(own and ports)"


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flip-flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(BUF|INV|HB)", cell):
        return "buffer and inverter"
    return "other logic"


def read_table(path):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
            for value in (internal, switching, leakage, total):
                if not math.isfinite(value) or value < 0:
                    fail(f"{path}:{number}: figure {value}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path}:{number}: total {total} is not the sum of its parts")
            if name in rows:
                fail(f"{path}:{number}: instance {name} twice")
            rows[name] = (cell, internal + switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances with their cell and (pin, net) pairs, from structural Verilog."""
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body)
        instances[name] = (cell, [(pin, net.lstrip("\\")) for pin, net in pins])
    if not instances:
        fail(f"{path}: no instances")
    return instances


def named_unit(name):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return None


def units_of(rows, netlist):
    """Unit of every instance: its hierarchy, else that of the named cells it drives."""
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS and net:
                loads[net].append(name)
    units = {}
    for name in rows:
        unit = named_unit(name)
        if unit is None and CLOCK_TREE.match(name):
            unit = "clock tree"
        units[name] = unit
    for name in rows:
        if units[name] is not None:
            continue
        if name not in netlist:
            units[name] = UNNAMED
            continue
        seen = {name}
        queue = deque([name])
        found = None
        while queue and found is None:
            current = queue.popleft()
            for pin, net in netlist[current][1]:
                if pin not in OUTPUT_PINS:
                    continue
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if units.get(load) not in (None, UNNAMED) and named_unit(load):
                        found = units[load]
                        break
                    queue.append(load)
                if found:
                    break
        units[name] = found or UNNAMED
    return units


def expected_addition(config_path, rows, levels):
    """Power that the configuration adds to the instances, in mW."""
    added = 0.0
    lines = []
    config = {}
    for path in [config_path]:
        data = tomllib.loads(Path(path).read_text())
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            config.setdefault("macro_mw", {}).update(
                tomllib.loads(Path(include).read_text()).get("power", {}).get("macro_mw", {}))
        config.setdefault("macro_mw", {}).update(data.get("power", {}).get("macro_mw", {}))
    counts = defaultdict(int)
    for cell, _, _ in rows.values():
        counts[cell] += 1
    hardened = [cell for cell in counts if (Path(config_path).parent / f"{cell}.toml").is_file()]
    for cell, count in sorted(counts.items()):
        if cell in config["macro_mw"]:
            each = config["macro_mw"][cell]
            source = "configuration"
        elif cell in hardened:
            if not (levels / cell / "report.json").is_file():
                fail(f"{cell} is a hardened block, and its run {levels / cell} has no report.json")
            report = json.loads((levels / cell / "report.json").read_text())
            each = report.get("figures", {}).get("power_mw")
            if each is None:
                fail(f"{levels / cell / 'report.json'}: no power_mw")
            source = "its own run"
        else:
            continue
        added += count * each
        lines.append((cell, count, each, source))
    return added, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--config")
    parser.add_argument("--levels")
    args = parser.parse_args()
    run = Path(args.run)
    rows = read_table(run / "power" / "instances.tsv")
    netlist = read_netlist(run / "layout" / "final.v")
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path}: missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path}: no power_mw")

    logic = [name for name, (cell, _, _) in rows.items() if not cell.startswith(("FILLER", "TAPCELL", "DECAP"))]
    missing = [name for name in logic if name not in netlist]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist, {missing[0]} first")
    absent = [name for name in netlist if name not in rows and not netlist[name][0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the table, {absent[0]} first")

    macros = {cell for cell, _, _ in rows.values() if not cell.endswith(("_L", "_R", "_SL", "_SRAM"))}
    units = units_of(rows, netlist)
    by_kind = defaultdict(lambda: [0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    macro_cells = defaultdict(lambda: [0, 0.0])
    for name, (cell, dynamic, leakage) in rows.items():
        kind = kind_of(cell, macros)
        by_kind[kind][0] += dynamic * 1e3
        by_kind[kind][1] += leakage * 1e3
        by_unit[units[name]][kind] += dynamic * 1e3
        by_unit[units[name]]["leakage"] += leakage * 1e3
        if kind == "macro":
            macro_cells[cell][0] += 1
            macro_cells[cell][1] += (dynamic + leakage) * 1e3
    instances_mw = sum(dynamic + leakage for dynamic, leakage in by_kind.values())
    difference = figures["power_mw"] - instances_mw

    print(f"Power of {run.name} by kind (mW; {len(rows)} instances, {len(logic)} not fill or taps)")
    print()
    print(f"{'kind':<22}{'dynamic':>10}{'leakage':>10}{'total':>10}")
    for kind in KINDS:
        dynamic, leakage = by_kind[kind]
        print(f"{kind:<22}{dynamic:>10.3f}{leakage:>10.3f}{dynamic + leakage:>10.3f}")
    dynamic = sum(value[0] for value in by_kind.values())
    leakage = sum(value[1] for value in by_kind.values())
    print(f"{'instances':<22}{dynamic:>10.3f}{leakage:>10.3f}{instances_mw:>10.3f}")
    for cell, (count, power) in sorted(macro_cells.items()):
        print(f"  of which {count} x {cell}: {power:.3f}")

    if args.config:
        levels = Path(args.levels) if args.levels else run.parent
        expected, lines = expected_addition(args.config, rows, levels)
        for cell, count, each, source in lines:
            print(f"{'added: ' + str(count) + ' x ' + cell:<42}{count * each:>10.3f}  ({each:.3f} each, {source})")
        if abs(expected - difference) > 0.01:
            fail(f"report total {figures['power_mw']:.3f} less instances {instances_mw:.3f} is "
                 f"{difference:.3f} mW, the configuration explains {expected:.3f}")
    print(f"{'total (report)':<42}{figures['power_mw']:>10.3f}")

    print()
    print(f"Power of {run.name} by unit (mW; dynamic by kind, leakage apart)")
    print()
    short = ["macro", "flops", "gates", "buf/inv", "other", "leakage", "total"]
    print(f"{'unit':<22}" + "".join(f"{name:>10}" for name in short))
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order:
        values = [by_unit[unit][kind] for kind in KINDS] + [by_unit[unit]["leakage"]]
        print(f"{unit:<22}" + "".join(f"{value:>10.3f}" for value in values) + f"{sum(values):>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
