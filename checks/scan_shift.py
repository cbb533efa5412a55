#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed level and check its length and
inversion, and that no SRAM takes a clock edge while it shifts."""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
KIT_MODELS = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
OWN_MODELS = ROOT / "checks/models/scan_cells.v"
MACRO_MODELS = {"fakeram7_128x64": ROOT / "tb/models/fakeram7_128x64.sv"}
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
OWN_CELLS = re.compile(r"^(SDF|ICG|DFF)")
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
MARGIN = 64


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.master = {}
        for line in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                self.master[match.group(1)] = match.group(2)
        self.direction = {}
        for entry in section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET .*?\+ DIRECTION (\w+)", entry, re.S)
            if match:
                self.direction[match.group(1)] = match.group(2).lower()
        self.nets = {}
        self.net_of = {}
        for entry in section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)(.*?)(\+|$)", entry, re.S)
            if not match:
                continue
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            self.nets[match.group(1)] = members
            for member in members:
                self.net_of[member] = match.group(1)

    def port_net(self, port):
        return self.net_of.get(("PIN", port))

    def widths(self):
        return bus_widths(self.direction)

    def port_direction(self, base):
        return next(direction for pin, direction in self.direction.items() if split_bit(pin)[0] == base)


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    return match.group(1) if match else ""


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_widths(names):
    widths = {}
    for name in names:
        base, bit = split_bit(name)
        widths[base] = max(widths.get(base, 0), 0 if bit is None else bit + 1)
    return widths


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


def lef_widths(master):
    text = (PLATFORM / "lef" / f"{master}.lef").read_text()
    return bus_widths(re.findall(r"^\s*PIN (\S+)", text, re.M))


# Netlist
# One Verilog module per DEF. Bus pins of a block or macro are joined into vectors.
def write_module(placed, port_widths, out):
    def port_expression(pin):
        base, bit = split_bit(pin)
        return base if bit is None else f"{base}[{bit}]"

    expression = {}
    assigns = []
    wires = []
    for net, members in placed.nets.items():
        pins = [pin for inst, pin in members if inst == "PIN"]
        if not pins:
            expression[net] = escaped(f"net:{net}")
            wires.append(expression[net])
            continue
        pins.sort(key=lambda pin: placed.direction.get(pin) != "input")
        expression[net] = port_expression(pins[0])
        for other in pins[1:]:
            assigns.append(f"  assign {port_expression(other)} = {expression[net]};")

    widths = placed.widths()
    out.write(f"module {placed.design} ({', '.join(widths)});\n")
    for base, width in widths.items():
        out.write(f"  {placed.port_direction(base)} {f'[{width - 1}:0] ' if width else ''}{base};\n")
    # Nets are renamed, since an instance may have a net's name.
    for wire in wires:
        out.write(f"  wire {wire};\n")
    out.writelines(line + "\n" for line in assigns)

    connections = defaultdict(dict)
    for net, members in placed.nets.items():
        for inst, pin in members:
            if inst != "PIN":
                connections[inst][pin] = expression[net]
    open_bits = 0
    for inst, pins in connections.items():
        master = placed.master[inst]
        buses = port_widths(master) if any(split_bit(pin)[1] is not None for pin in pins) else {}
        grouped = {}
        for pin, net in pins.items():
            base, bit = split_bit(pin)
            if bit is None:
                grouped[base] = net
        for base, width in buses.items():
            if width == 0:
                continue
            bits = []
            for bit in reversed(range(width)):
                if f"{base}[{bit}]" in pins:
                    bits.append(pins[f"{base}[{bit}]"])
                else:
                    open_bits += 1
                    bits.append(escaped(f"net:open_{open_bits}"))
                    out.write(f"  wire {bits[-1]};\n")
            grouped[base] = "{" + ", ".join(bits) + "}"
        ports = ", ".join(f".{pin}({net})" for pin, net in grouped.items())
        out.write(f"  {master} {escaped(inst)}({ports});\n")
    out.write("endmodule\n\n")


# Cell models
# Logic cells come from the kit's RVT models, renamed for the other thresholds and
# without their timing blocks. Scan flops and clock gates have models of our own.
def write_cell_models(masters, out):
    kit = {}
    for path in KIT_MODELS:
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
            kit[match.group(1)] = re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S)
    missing = []
    for master in sorted(masters):
        match = VT_SUFFIX.match(master)
        if not match or OWN_CELLS.match(master):
            continue
        name = match.group(1)[: -len("_ASAP7_75t_")]
        if name not in kit:
            missing.append(master)
            continue
        out.write(kit[name].replace(f"module {name}_ASAP7_75t_R", f"module {master}", 1) + "\n\n")
    own = set(re.findall(r"^`\w+\((\w+)\)", OWN_MODELS.read_text(), re.M))
    missing += [master for master in masters if OWN_CELLS.match(master) and master not in own]
    return missing


# Chain ends
# From a scan port through buffers and inverters to a flop, or to a block's scan port.
def trace(placed, port, forward):
    net = placed.port_net(port)
    inversions = 0
    for _ in range(64):
        members = [(inst, pin) for inst, pin in placed.nets.get(net, []) if inst != "PIN"]
        step = None
        for inst, pin in members:
            master = placed.master[inst]
            if forward and pin == "A" and PASS_CELLS.match(master):
                step = (inst, "Y")
            elif not forward and pin == "Y" and PASS_CELLS.match(master):
                step = (inst, "A")
            elif (forward and pin == "SI") or (not forward and pin == "QN"):
                return None, None, inversions
            elif not VT_SUFFIX.match(master):
                return inst, pin, inversions
        if step is None:
            break
        inversions += placed.master[step[0]].startswith("INV")
        net = placed.net_of.get(step)
    raise SystemExit(f"scan_shift: {port} reaches no flop or block through buffers")


def expected_chains(placed, chains, blocks):
    expected = {}
    for chain in chains["chains"]:
        expected[chain["index"]] = (chain["length"], chain["length"] % 2 if chains["inverting"] else 0)
    for port in sorted(placed.direction):
        base, bit = split_bit(port)
        if base != "scan_in":
            continue
        inst, pin, inverted_in = trace(placed, port, True)
        out_inst, out_pin, inverted_out = trace(placed, f"scan_out[{bit}]", False)
        if inst is None:
            if bit not in expected:
                raise SystemExit(f"scan_shift: scan_in[{bit}] reaches a flop but the chain list has no chain {bit}")
            length, inversion = expected[bit]
            expected[bit] = (length, (inversion + inverted_in + inverted_out) % 2)
            continue
        if (inst, split_bit(pin)[1]) != (out_inst, split_bit(out_pin)[1]):
            raise SystemExit(f"scan_shift: scan_in[{bit}] enters {inst}/{pin} but scan_out[{bit}] leaves {out_inst}/{out_pin}")
        length, inversion = blocks[placed.master[inst]][split_bit(pin)[1]]
        expected[bit] = (length, (inversion + inverted_in + inverted_out) % 2)
    return expected


# Harness
# Inputs other than the clocks and scan_en rest at 0, and active-low ones at 1.
def write_harness(placed, clocks, cycles, out):
    widths = placed.widths()
    inputs = [base for base in widths if placed.port_direction(base) == "input"]
    out.write("module scan_shift_tb;\n")
    out.write(f"  logic [{widths['scan_in'] - 1}:0] patterns [{cycles}];\n")
    for base, width in widths.items():
        kind = "logic" if base in inputs else "wire"
        out.write(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};\n")
    out.write(f"  {placed.design} dut ({', '.join(f'.{base}({base})' for base in widths)});\n")
    out.write("  initial begin\n    $readmemb(\"patterns.mem\", patterns);\n")
    for base in inputs:
        value = "'1" if base not in clocks and (base == "scan_en" or base.endswith("_n")) else "'0"
        out.write(f"    {base} = {value};\n")
    out.write(f"    #1;\n    for (int cycle = 0; cycle < {cycles}; cycle++) begin\n")
    out.write("      $display(\"SCAN %0d %b\", cycle, scan_out);\n      scan_in = patterns[cycle];\n")
    out.write("      #2;\n" + "".join(f"      {clock} = 1;\n" for clock in clocks))
    out.write("      #2;\n" + "".join(f"      {clock} = 0;\n" for clock in clocks))
    out.write("      #1;\n    end\n    $finish;\n  end\nendmodule\n")


def measure(pattern, observed):
    for delay in range(len(observed) - MARGIN + 1):
        tail = observed[delay:]
        for inversion in (0, 1):
            if tail == "".join(str(bit ^ inversion) for bit in pattern[: len(tail)]):
                return delay, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.json")
    parser.add_argument("--block", action="append", default=[], metavar="DEF,CHAINS",
                        help="a hardened block's DEF and chain list, simulated inside the level")
    parser.add_argument("--simulator", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--work", required=True, help="folder for the netlist, harness and log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    inputs = [args.def_file, args.chains] + [path for pair in args.block for path in pair.split(",")]
    missing = [path for path in inputs if not Path(path).exists()]
    if missing:
        print(f"scan_shift: FAIL, missing input: {', '.join(missing)}")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    placed = Def(args.def_file)
    chains = json.loads(Path(args.chains).read_text())
    blocks = {}
    block_defs = []
    for pair in args.block:
        block_def, block_chains = pair.split(",")
        block = Def(block_def)
        block_defs.append(block)
        listed = json.loads(Path(block_chains).read_text())
        blocks[block.design] = {chain["index"]: (chain["length"], chain["length"] % 2 if listed["inverting"] else 0)
                                for chain in listed["chains"]}
    expected = expected_chains(placed, chains, blocks)

    module_widths = {block.design: block.widths() for block in block_defs}
    masters = {level.master[inst] for level in [placed] + block_defs for inst, _ in level.net_of if inst != "PIN"}
    with open(work / "netlist.v", "w") as out:
        out.write(f"// Generated by checks/scan_shift.py from {args.def_file}\n")
        for level in block_defs + [placed]:
            write_module(level, lambda master: module_widths.get(master) or lef_widths(master), out)
    with open(work / "cells.v", "w") as out:
        out.write("// Generated by checks/scan_shift.py from the kit's RVT cell models\n")
        missing = write_cell_models(masters - set(module_widths) - set(MACRO_MODELS), out)
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(sorted(missing))}")

    cycles = max(length for length, _ in expected.values()) + MARGIN
    clocks = sorted({chain["clock"] for chain in chains["chains"]})
    generator = random.Random(args.seed)
    width = placed.widths()["scan_in"]
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(work / "patterns.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")
    with open(work / "harness.sv", "w") as out:
        out.write("// Generated by checks/scan_shift.py\n")
        write_harness(placed, clocks, cycles, out)
    # Each SRAM model reports every rising clock edge that reaches it.
    used_macros = []
    for master in sorted(masters & set(MACRO_MODELS)):
        model = MACRO_MODELS[master].read_text()
        probe = '  always @(posedge clk) if (clk === 1\'b1) $display("SRAM_EDGE %m");\n\nendmodule\n'
        (work / f"{master}.sv").write_text(f"// Generated by checks/scan_shift.py from {MACRO_MODELS[master].name}\n"
                                           + model[: model.rindex("endmodule")] + probe)
        used_macros.append(f"{master}.sv")
    (work / "files.f").write_text("\n".join([str(OWN_MODELS), "cells.v", *used_macros, "netlist.v", "harness.sv"]) + "\n")

    command = shlex.split(args.simulator) + ["-f", "files.f"]
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    observed = defaultdict(list)
    for line in run.stdout.splitlines():
        match = re.match(r"SCAN (\d+) (\S+)$", line)
        if match:
            for bit, value in enumerate(reversed(match.group(2))):
                observed[bit].append(value)
    if run.returncode != 0 or len(observed[0]) != cycles:
        print(f"scan_shift: the simulation failed (exit {run.returncode}); see {work / 'sim.log'}")
        print("\n".join((run.stdout + run.stderr).splitlines()[-15:]))
        return 1

    failures = 0
    print("chain  listed  shifted  inverts  inverted  result")
    for bit in range(width):
        if bit not in expected:
            print(f"{bit:>5}  no chain listed{'':>27}FAIL")
            failures += 1
            continue
        length, inversion = expected[bit]
        delay, inverted = measure(patterns[bit], "".join(observed[bit]))
        ok = (delay, inverted) == (length, inversion)
        failures += not ok
        shown = ["none" if value is None else str(value) for value in (delay, inverted)]
        print(f"{bit:>5} {length:>7} {shown[0]:>8} {inversion:>8} {shown[1]:>9}  {'PASS' if ok else 'FAIL'}")
    print(f"scan_shift {placed.design}: {width - failures} of {width} chains shift as listed; "
          f"{'PASS' if not failures else 'FAIL'}")
    block_srams = {block.design: sum(master in MACRO_MODELS for master in block.master.values()) for block in block_defs}
    srams = sum(1 if master in MACRO_MODELS else block_srams.get(master, 0) for master in placed.master.values())
    edges = sum(1 for line in run.stdout.splitlines() if line.startswith("SRAM_EDGE"))
    print(f"scan_shift {placed.design}: {edges} SRAM clock edges in {cycles} shift cycles at {srams} SRAMs; "
          f"{'PASS' if not edges else 'FAIL'}")
    failures += edges > 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
