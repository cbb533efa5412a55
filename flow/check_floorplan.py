#!/usr/bin/env python3
"""Placed design and layout settings against the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_size  # noqa: E402

FLOW = Path(__file__).resolve().parent
PARTITION = "tr_reader"
TOP = "tr_top"

# Targets
UTILIZATION = (0.62, 0.64)
ASPECT = (1.39, 1.41)
MAX_CHANNEL = 12.0
TOP_LAYERS = {PARTITION: "M5", TOP: "M7"}
SUPPLY_ONLY = ("M8", "M9")
CHAINS = {PARTITION: {"clk_core": 8}, TOP: {"clk_core": 2, "clk_cfg": 1, "clk_buf": 1}}
PIN_SIDES = {
    PARTITION: [("south", r"clk_core|rst_n|fe_.*|scan_en|scan_in\[\d+\]"),
                ("north", r"dl_.*|prm_.*|st_.*|scan_out\[\d+\]")],
    TOP: [("south", r"clk_core|rst_core_n|fe_s\d_.*|scan_en|scan_in\[\d+\]"),
          ("north", r"dl_s\d_.*|s_axi_.*|clk_cfg|rst_cfg_n|scan_out\[\d+\]"),
          ("west", r"clk_buf|rst_buf_n|bm_in_.*"),
          ("east", r"bm_out_.*")],
}
# The kit's SRAM has every signal pin on its west edge when unturned.
PIN_FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
LAYER_NUMBER = re.compile(r"M(\d+)")


def listed_misses(path=Path(__file__).resolve().parent.parent / "signoff" / "pending"):
    """Own keys (no colon) of the pending list, with their reasons."""
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#") and ":" not in key:
                rows[key] = reason.strip()
    return rows


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.listed = listed_misses()

    def check(self, name, ok, detail="", key=None):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        elif key in self.listed:
            print(f"MISS {name} (listed as {key}): {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))


def settings(level, flow=FLOW):
    """Every variable that the level's settings file sets, read by Tcl itself."""
    script = (f"source {{{flow / (level + '.cfg.tcl')}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive env}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def tcl_words(text):
    return text.replace("{", " ").replace("}", " ").split()


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in box]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.section(text, "COMPONENTS"), re.M):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and place:
                layers = set(re.findall(r"\+ LAYER (\S+)", entry))
                self.pins[name.group(1)] = (int(place.group(1)) / self.units,
                                            int(place.group(2)) / self.units, layers)
        self.nets = {}
        self.net_of = {}
        self.net_pins = defaultdict(list)
        self.port_net = {}
        for entry in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if not name:
                continue
            net = name.group(1)
            members = re.findall(r"\( (\S+) (\S+) \)", entry)
            self.nets[net] = members
            for inst, pin in members:
                if inst == "PIN":
                    self.net_pins[net].append(pin)
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(v) / self.units for v in match.groups()))
        self.special_layers = defaultdict(set)
        for entry in self.section(text, "SPECIALNETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if name:
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
                    self.special_layers[name.group(1)].add(layer)

    @staticmethod
    def section(text, keyword):
        match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
        return match.group(1) if match else ""

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]

    def side(self, x, y):
        distance = {"south": y - self.die[1], "north": self.die[3] - y,
                    "west": x - self.die[0], "east": self.die[2] - x}
        edge = min(distance, key=distance.get)
        return edge if distance[edge] < 1.0 else "inside"

    def instances_of(self, pattern):
        return {n: c for n, c in self.components.items() if re.fullmatch(pattern, c[0])}


def lef_sizes(paths):
    return floorplan_size.macro_sizes(paths)


def layer_number(layer):
    match = LAYER_NUMBER.fullmatch(layer)
    return int(match.group(1)) if match else 0


# Checks

def check_utilization(result, netlists, top, sizes):
    partition = floorplan_size.level(netlists[PARTITION], sizes)
    own = floorplan_size.level(netlists[TOP], sizes, blocks=(PARTITION,))
    flat = own["blocks"] * (partition["cells"] + partition["macros"]) + own["cells"] + own["macros"]
    utilization = flat / (top.width * top.height)
    result.check("flat starting utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{100 * utilization:.2f}% of {top.width:.3f} x {top.height:.3f} um "
                 f"(target {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%)")
    aspect = top.width / top.height
    result.check("die aspect", ASPECT[0] <= aspect <= ASPECT[1] and top.width > top.height,
                 f"{aspect:.3f}:1, long side east-west")


def check_halos(result, level, placed, config, sizes):
    halo_x, halo_y = (float(v) for v in tcl_words(config["row_halo"]))
    blocks = {n: c for n, c in placed.components.items() if c[0] in sizes and not c[0].startswith(("TAP", "FILL"))
              and sizes[c[0]][1] > 0.27 + 1e-6}
    faults = []
    for name, (master, x, y, orient) in blocks.items():
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, right = x - halo_x, x + width + halo_x
        bottom, top = y - halo_y, y + height + halo_y
        for row_x, row_y, row_end in placed.rows:
            if row_y + 0.27 > bottom + 1e-6 and row_y < top - 1e-6 and row_end > left + 1e-6 and row_x < right - 1e-6:
                faults.append(f"row at y {row_y:.2f} enters the halo of {name}")
                break
    result.check(f"{level} rows keep the macro halos", not faults,
                 f"{len(blocks)} macros, halo {halo_x} x {halo_y} um" if not faults else "; ".join(faults[:3]))


def check_pins(result, level, placed):
    faults = []
    for name, (x, y, _) in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = placed.side(x, y)
        wanted = [edge for edge, pattern in PIN_SIDES[level] if re.fullmatch(pattern, name)]
        if not wanted:
            faults.append(f"{name} has no planned side")
        elif side != wanted[0]:
            faults.append(f"{name} on the {side} edge, planned {wanted[0]}")
    result.check(f"{level} pin sides", not faults,
                 f"{len(placed.pins) - 2} pins" if not faults else "; ".join(faults[:4]) + f" ({len(faults)} in all)")


def check_stream_pins(result, placed, width):
    readers = sorted(placed.instances_of(PARTITION).items(), key=lambda item: item[1][1])
    faults = []
    for name, (master, x, y, orient) in readers:
        stream = re.search(r"(\d+)$", name).group(1)
        for pin, (px, py, _) in placed.pins.items():
            if re.match(rf"(fe|dl)_s{stream}_", pin) and not x <= px <= x + width:
                faults.append(f"{pin} at x {px:.2f} is not over {name}")
    result.check("tr_top stream pins over their readers", not faults, "; ".join(faults[:3]))


def check_layers(result, level, placed, config):
    top_layer = TOP_LAYERS[level]
    result.check(f"{level} signal layers setting",
                 config.get("max_layer") == top_layer and config.get("signal_layers", "").endswith("-" + top_layer),
                 f"signal_layers {config.get('signal_layers')}, max_layer {config.get('max_layer')}, planned up to {top_layer}")
    high = [f"{name} on {layer}" for name, (_, _, layers) in placed.pins.items() if name not in ("VDD", "VSS")
            for layer in layers if layer_number(layer) > layer_number(top_layer)]
    result.check(f"{level} pins within {top_layer}", not high, "; ".join(high[:3]))
    supply_limit = layer_number(top_layer) if level == PARTITION else 9
    grid = {layer for layers in placed.special_layers.values() for layer in layers}
    over = sorted(layer for layer in grid if layer_number(layer) > supply_limit)
    signal_specials = [net for net, layers in placed.special_layers.items()
                       if net not in ("VDD", "VSS") and layers & set(SUPPLY_ONLY)]
    result.check(f"{level} grid layers", not over and not signal_specials,
                 f"grid on {' '.join(sorted(grid, key=layer_number))}"
                 + (f"; above the level: {over}" if over else "")
                 + (f"; signal nets on M8/M9: {signal_specials}" if signal_specials else ""))


def check_partition_macros(result, placed, config, sizes):
    srams = placed.instances_of(r"fakeram7_128x64")
    width, height = sizes["fakeram7_128x64"]
    pattern = config["sram_name_pattern"]
    columns = dict(zip(tcl_words(config["sram_columns"])[0::2], tcl_words(config["sram_columns"])[1::2]))
    base = float(config["sram_base_y"])
    gap = float(config["sram_gap_y"])
    faults = []
    for name, (_, x, y, orient) in srams.items():
        match = re.search(pattern, name.replace("\\", ""))
        if not match:
            faults.append(f"{name} names no bank")
            continue
        bank, half = int(match.group(1)), match.group(2)
        column = columns[half]
        if abs(y - (base + bank * (height + gap))) > 1e-3:
            faults.append(f"{name} at y {y:.3f}, not in row {bank}")
        if column == "west" and (abs(x) > 1e-3 or orient != "FN"):
            faults.append(f"{name} at x {x:.3f} {orient}, planned flush west and mirrored (FN)")
        if column == "east" and (abs(x + width - placed.width) > 1e-3 or orient != "N"):
            faults.append(f"{name} at x {x:.3f} {orient}, planned flush east (N)")
        facing = PIN_FACING.get(orient)
        inward = "east" if x + width / 2 < placed.width / 2 else "west"
        if facing != inward:
            faults.append(f"{name} pins face {facing}, away from the logic")
    result.check("tr_reader replay macros", len(srams) == 8 and not faults,
                 f"{len(srams)} macros, two flush columns facing inward, bank b in row b"
                 if not faults else "; ".join(faults[:4]))


def check_top_macros(result, placed, config, sizes):
    readers = sorted(placed.instances_of(PARTITION).items(), key=lambda item: item[1][1])
    reader_width, reader_height = sizes[PARTITION]
    faults = []
    streams = [int(re.search(r"(\d+)$", name).group(1)) for name, _ in readers]
    if streams != sorted(streams) or len(readers) != 4:
        faults.append(f"readers west to east: {[name for name, _ in readers]}")
    south = float(config["south_strip"])
    gaps = []
    for index, (name, (_, x, y, orient)) in enumerate(readers):
        if abs(y - south) > 1e-3 or orient != "N":
            faults.append(f"{name} at y {y:.3f} {orient}")
        if abs(x / 0.432 - round(x / 0.432)) > 1e-3 or abs(y / 2.16 - round(y / 2.16)) > 1e-3:
            faults.append(f"{name} origin off the 0.432 x 2.16 um grid")
        if index:
            gaps.append(x - (readers[index - 1][1][1] + reader_width))
    west = readers[0][1][1]
    east = placed.width - readers[-1][1][1] - reader_width
    north = placed.height - south - reader_height
    if any(gap < 0 or gap > MAX_CHANNEL for gap in gaps):
        faults.append(f"channels {gaps}")
    result.check("tr_top readers in one row", not faults,
                 f"channels {', '.join(f'{g:.3f}' for g in gaps)} um, columns {west:.3f} and {east:.3f} um, "
                 f"south strip {south:.3f} um, north strip {north:.3f} um" if not faults else "; ".join(faults[:3]))

    width, height = sizes["fakeram7_128x64"]
    tables = placed.instances_of(r"fakeram7_128x64")
    pairs = defaultdict(dict)
    faults = []
    for name, (_, x, y, orient) in tables.items():
        match = re.search(config["table_name_pattern"], name.replace("\\", ""))
        if not match:
            faults.append(f"{name} names no head")
            continue
        pairs[match.group(1)][match.group(2)] = (x, y, orient, name)
        if y < south + reader_height or y + height > placed.height + 1e-3:
            faults.append(f"{name} outside the north strip")
    keepout = float(config["table_pin_keepout"])
    for head, pair in pairs.items():
        if set(pair) != {"lo", "hi"}:
            faults.append(f"head {head} has {sorted(pair)}")
            continue
        lo, hi = pair["lo"], pair["hi"]
        if lo[2] != "FN" or hi[2] != "N" or PIN_FACING[lo[2]] != "east" or PIN_FACING[hi[2]] != "west" \
                or lo[0] + width > hi[0]:
            faults.append(f"head {head} pair {lo[3]} {lo[2]}, {hi[3]} {hi[2]} does not face")
        for edge, inward, macro in ((lo[0] + width, 1, lo), (hi[0], -1, hi)):
            band = sorted((edge, edge + inward * keepout))
            if not any(x1 <= band[0] + 1e-3 and x2 >= band[1] - 1e-3 and y1 <= macro[1] + 1e-3
                       and y2 >= macro[1] + height - 1e-3 for x1, y1, x2, y2 in placed.blockages):
                faults.append(f"{macro[3]} has no {keepout} um keep-out at its pin edge")
    result.check("tr_top table macros in facing pairs", len(tables) == 4 and not faults,
                 f"{len(tables)} macros in {len(pairs)} pairs (MY and R0) in the north strip, "
                 f"{keepout} um keep-outs at their pin edges"
                 if not faults else "; ".join(faults[:3]))


def driver(placed, net):
    for inst, pin in placed.nets.get(net, []):
        if inst != "PIN" and pin in OUTPUT_PINS:
            return inst, pin
    return None


def clock_of(placed, net, cache):
    """Clock port behind a clock pin's net, through buffers, inverters and clock gates."""
    path = []
    port = None
    while net is not None and len(path) < 64:
        if net in cache:
            port = cache[net]
            break
        path.append(net)
        if placed.net_pins.get(net):
            port = placed.net_pins[net][0]
            break
        source = driver(placed, net)
        if source is None:
            break
        inst = source[0]
        net = placed.net_of.get((inst, "CLK" if placed.components[inst][0].startswith("ICG") else "A"))
    for step in path:
        cache[step] = port
    return port


def scan_loads(placed, net):
    """Scan inputs and scan output ports that a net reaches through buffers and
    inverters alone (repair may restructure a shift path into inverter pairs)."""
    found, stack, seen = [], [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in placed.nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", placed.components[inst][0]):
                following = placed.net_of.get((inst, "Y"))
                if following:
                    stack.append(following)
    return found


def check_chains(result, level, placed, config):
    # Spare flops stand outside the chains, with every input tied (flow/spares.tcl).
    spares = {name for name, component in placed.components.items()
              if component[0].startswith("SDF") and name.startswith("spare_")}
    flops = {name for name, component in placed.components.items()
             if component[0].startswith("SDF") and name not in spares}
    plain = [name for name, component in placed.components.items() if re.match(r"DFF|ASYNC", component[0])]
    resets = tcl_words(config.get("async_reset_ports", ""))
    cache = {}
    chains = defaultdict(int)
    covered = set()
    faults = []
    for port in sorted(placed.pins):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match or port not in placed.port_net:
            continue
        net = placed.port_net[port]
        loads = scan_loads(placed, net)
        if not any(inst != "PIN" and inst in flops for inst, _ in loads):
            continue
        clocks, length, last = set(), 0, None
        while True:
            if len(loads) != 1:
                faults.append(f"{port}: {len(loads)} scan loads after {length} flops")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != port.replace("scan_in", "scan_out"):
                    faults.append(f"{port} ends at {pin}")
                break
            covered.add(inst)
            length += 1
            last = inst
            clocks.add(clock_of(placed, placed.net_of.get((inst, "CLK")), cache))
            loads = scan_loads(placed, placed.net_of.get((inst, "QN")))
        if len(clocks) != 1:
            faults.append(f"{port} mixes clocks {sorted(map(str, clocks))}")
        elif length:
            chains[clocks.pop()] += 1
        if last and any(pin in resets for pin in placed.net_pins.get(placed.net_of.get((last, "D")), [])):
            faults.append(f"{port} ends on the synchronizer stage {last}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if covered != flops:
        faults.append(f"{len(flops - covered)} scan flops on no chain")
    if covered & spares:
        faults.append(f"{len(covered & spares)} spare flops on a chain")
    planned = CHAINS[level]
    setting = defaultdict(int)
    for clock in tcl_words(config["scan_chains"])[1::2]:
        setting[clock] += 1
    detail = ", ".join(f"{count} on {clock}" for clock, count in sorted(chains.items()))
    result.check(f"{level} scan chains", not faults and dict(chains) == planned and dict(setting) == planned,
                 f"{len(covered)} flops in {detail}; planned {planned}; {len(spares)} spare flops off the chains"
                 + ("; " + "; ".join(faults[:3]) if faults else ""))

    enable = config["scan_enable"]
    enable_net = placed.port_net.get(enable)
    fanout = int(config["scan_enable_fanout"])
    loads = len(placed.nets.get(enable_net, [])) - 1 if enable_net else 0
    result.check(f"{level} {enable} buffer tree", enable_net is not None and 0 < loads <= fanout,
                 f"port drives {loads} loads (at most {fanout})")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/placed.def")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=synthesized netlist")
    parser.add_argument("--flow", default=str(FLOW), help="folder of the settings files")
    args = parser.parse_args(argv)
    build = Path(args.build)
    netlists = dict(item.split("=", 1) for item in args.netlist)
    result = Result()

    views = build / PARTITION / "views" / f"{PARTITION}.lef"
    sizes = lef_sizes(floorplan_size.kit_lefs() + ([views] if views.exists() else []))
    placed = {}
    for level in (PARTITION, TOP):
        path = build / level / "placed.def"
        result.check(f"{level} placed DEF", path.exists(), str(path))
        if path.exists():
            placed[level] = Def(path)
    if len(placed) < 2 or PARTITION not in sizes:
        print(f"{result.passed} passed, {result.failed + 1} failed")
        return 1

    configs = {level: settings(level, Path(args.flow)) for level in placed}
    if set(netlists) >= {PARTITION, TOP}:
        check_utilization(result, netlists, placed[TOP], sizes)
    else:
        result.check("flat starting utilization", False, "needs --netlist for both levels")
    check_partition_macros(result, placed[PARTITION], configs[PARTITION], sizes)
    check_top_macros(result, placed[TOP], configs[TOP], sizes)
    for level in (PARTITION, TOP):
        check_halos(result, level, placed[level], configs[level], sizes)
        check_pins(result, level, placed[level])
        check_layers(result, level, placed[level], configs[level])
        check_chains(result, level, placed[level], configs[level])
    check_stream_pins(result, placed[TOP], sizes[PARTITION][0])

    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
