#!/usr/bin/env python3
"""Targets of the requirements that sign-off does not measure, on the latest layout of both levels."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan_size  # noqa: E402

PARTITION = "tr_reader"
TOP = "tr_top"
ASPECT = (1.39, 1.41)
UTILIZATION = (0.62, 0.64)
MAX_CHANNEL_UM = 12.0
MAX_SLVT = 0.28
MAX_CHAINS = {PARTITION: 8, TOP: 4}
SPARE_PREFIX = "spare_"
# Port registers are held across the hierarchy to the bar that sign-off sets within
# one level: 5% of the period or 30 ps from the mean, whichever is larger.
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0
RELATED = ("clk_core", "clk_cfg")
# Each stage of the replay read path keeps a tenth of the period at the slow corner.
REPLAY_SLACK_SHARE = 0.10
REPLAY_STAGES = ("macro to read register", "replay unit to window")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def listed_misses():
    """Own keys (no colon) of signoff/pending."""
    path = Path(__file__).resolve().parent.parent / "signoff" / "pending"
    rows = set()
    for line in path.read_text().splitlines() if path.exists() else []:
        key = line.split(" ", 1)[0].strip()
        if key and not key.startswith("#") and ":" not in key:
            rows.add(key)
    return rows


class Report:
    def __init__(self):
        self.failed = 0
        self.misses = 0
        self.listed = listed_misses()

    def row(self, target, limit, measured, ok, key=None):
        listed = not ok and key in self.listed
        self.failed += not ok and not listed
        self.misses += listed
        result = "PASS" if ok else f"MISS, listed as {key}" if listed else "FAIL"
        print(f"{target:48s} {limit:24s} {measured:52s} {result}")

    def missing(self, target, what):
        self.row(target, "", f"missing {what}", False)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", match.group(3))
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[match.group(1)] = [(name.replace("\\", ""), pin) for name, pin in pins if name != "PIN"]
    components = {name.replace("\\", ""): value for name, value in components.items()}
    return {"width": box[2] - box[0], "height": box[3] - box[1], "components": components, "nets": nets}


def latest_def(build, level):
    for name in ("final.def", "placed.def"):
        if (build / level / name).exists():
            return build / level / name
    return None


def vt_counts(placed):
    counts = Counter()
    for master, _ in placed["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    return counts


def clock_periods(limits):
    periods = {}
    for clock in tomllib.loads(Path(limits).read_text())["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]):
            periods[clock["name"]] = clock["period_ns"] * 1000
    return periods


# Floorplan
def check_outline(report, build, placed):
    top = placed[TOP]
    aspect = top["width"] / top["height"]
    report.row("die aspect, long side east-west", f"{ASPECT[0]:.2f} to {ASPECT[1]:.2f}",
               f"{aspect:.3f} ({top['width']:.3f} x {top['height']:.3f} um)",
               ASPECT[0] <= aspect <= ASPECT[1] and top["width"] > top["height"])

    netlists = {level: build / level / "synth.v" for level in (PARTITION, TOP)}
    if not all(path.exists() for path in netlists.values()):
        report.missing("flat starting utilization", " and ".join(str(p) for p in netlists.values()))
    else:
        sizes = floorplan_size.macro_sizes(floorplan_size.kit_lefs())
        partition = floorplan_size.level(netlists[PARTITION], sizes)
        own = floorplan_size.level(netlists[TOP], sizes, blocks=(PARTITION,))
        flat = own["blocks"] * (partition["cells"] + partition["macros"]) + own["cells"] + own["macros"]
        utilization = flat / (top["width"] * top["height"])
        report.row("flat starting utilization, synthesized", f"{100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%",
                   f"{100 * utilization:.2f}% ({flat:.0f} um2, {own['blocks']} partitions)",
                   UTILIZATION[0] <= utilization <= UTILIZATION[1])

    copies = sorted((location[0], name) for name, (master, location) in top["components"].items()
                    if master == PARTITION and location)
    if not copies:
        report.missing("channels between partitions", f"{PARTITION} instances in the top DEF")
    width = placed[PARTITION]["width"]
    for orient in {top["components"][name][1][2] for _, name in copies}:
        if orient not in ("N", "S", "FN", "FS"):
            report.row("partition orientation", "N, S, FN or FS", orient, False)
    for (left_x, left), (right_x, right) in zip(copies, copies[1:]):
        channel = right_x - (left_x + width)
        report.row(f"channel {left} to {right}", f"0 to {MAX_CHANNEL_UM:.0f} um", f"{channel:.3f} um",
                   0 < channel <= MAX_CHANNEL_UM)


def check_vt(report, placed):
    partition = vt_counts(placed[PARTITION])
    copies = sum(master == PARTITION for master, _ in placed[TOP]["components"].values())
    flat = vt_counts(placed[TOP])
    for vt, count in partition.items():
        flat[vt] += copies * count
    total = sum(flat.values())
    share = flat["SL"] / total if total else 1.0
    report.row("SLVT share of cells, flat", f"at most {100 * MAX_SLVT:.0f}%",
               f"{100 * share:.1f}% ({flat['SL']} of {total}; LVT {flat['L']}, RVT {flat['R']})",
               total > 0 and share <= MAX_SLVT)


# Scan
def check_chains(report, build, placed):
    for level in (PARTITION, TOP):
        path = build / level / "scan_chains.json"
        if not path.exists():
            report.missing(f"scan chains {level}", str(path))
            continue
        chains = json.loads(path.read_text())["chains"]
        report.row(f"scan chains {level}", f"at most {MAX_CHAINS[level]}", str(len(chains)),
                   0 < len(chains) <= MAX_CHAINS[level])

        lengths = defaultdict(list)
        listed = Counter()
        for chain in chains:
            lengths[chain["clock"]].append(chain["length"])
            listed.update(name.replace("\\", "") for name in chain["flops"])
            if chain["length"] != len(chain["flops"]):
                report.row(f"scan chain {chain['index']} length", f"{len(chain['flops'])} flops listed",
                           str(chain["length"]), False)
        shown = ", ".join(f"{clock} {min(values)} to {max(values)}" for clock, values in sorted(lengths.items()))
        flops = {name.replace("\\", "") for name, (master, _) in placed[level]["components"].items()
                 if re.match(r"(SDF|DFF|DHL|DLL)", master)}

        # Spare flops stand outside the chains, with every input tied.
        spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
        flops -= spares
        unchained = flops - set(listed)
        repeated = [name for name, count in listed.items() if count > 1]
        report.row(f"full scan {level}", "every flop on one chain",
                   f"{len(flops) - len(unchained)} of {len(flops)} flops; lengths {shown}",
                   bool(flops) and not unchained and not repeated and set(listed) <= flops)
        if spares:
            chained = spares & set(listed)
            report.row(f"spare flops {level}", "on no chain", f"{len(chained)} of {len(spares)} on a chain",
                       not chained)


# Pass-through crossing
# Every bit runs from its first stage in the west column to its second in the east
# column across the readers, with a repeater in each channel and none in the strips
# north and south of the readers. The columns run the die's full height.
BUS_FIRST = re.compile(r"u_bm_stage1\.data_q\[(\d+)\]")
BUS_SECOND = re.compile(r"u_bm_stage2\.data_q\[(\d+)\]")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def check_bus(report, placed):
    top = placed[TOP]
    components = top["components"]
    copies = sorted((location[0], location[1]) for master, location in components.values()
                    if master == PARTITION and location)
    if not copies:
        report.missing("pass-through crossing", f"{PARTITION} instances in the top DEF")
        return
    width, height = placed[PARTITION]["width"], placed[PARTITION]["height"]
    south, north = copies[0][1], copies[0][1] + height
    west, east = copies[0][0], copies[-1][0] + width
    channels = [(left + width, right) for (left, _), (right, _) in zip(copies, copies[1:])]

    pin_net = {}
    driver = {}
    for net, pins in top["nets"].items():
        for name, pin in pins:
            pin_net[name, pin] = net
            if name in components and pin in ("Y", "Q", "QN"):
                driver[net] = name

    # Each second-stage input is followed back through repeaters to the first stage.
    bits = 0
    crossing = 0
    in_strips = 0
    for name in components:
        if not BUS_SECOND.search(name):
            continue
        repeaters = []
        source = driver.get(pin_net.get((name, "D")))
        while source and REPEATER.match(components[source][0]) and len(repeaters) < 64:
            repeaters.append(source)
            source = driver.get(pin_net.get((source, "A")))
        if not source or not BUS_FIRST.search(source):
            continue
        bits += 1
        places = [components[name][1][:2] for name in repeaters]
        in_strips += any(west <= x <= east and not south <= y <= north for x, y in places)
        crossing += all(any(left - 1.0 <= x <= right for x, _ in places) for left, right in channels)
    report.row("pass-through bits reaching the second stage", "288", str(bits), bits == 288)
    report.row("pass-through repeaters in every channel", f"{bits} bits", f"{crossing} bits", crossing == bits,
               key="targets-bus")
    report.row("pass-through repeaters in the strips", "none", f"{in_strips} bits", in_strips == 0, key="targets-bus")


# Clock arrival at the port registers, counted flat
# The top's own port registers run on clk_cfg and clk_buf, the partitions' on clk_core.
# clk_cfg is related to clk_core, so its registers must meet the partitions' insertion delay.
def check_port_registers(report, reports, periods):
    for corner in ("slow", "fast"):
        path = reports / f"flat_timing_func_{corner}.rpt"
        if not path.exists():
            report.missing(f"port register skew, {corner}", str(path))
            continue
        arrivals = defaultdict(dict)
        copies = []
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "partitions":
                copies = words[1:]
            if len(words) == 5 and words[0] == "clock_arrival":
                arrivals[words[1]][words[2]] = (float(words[3]) + float(words[4])) / 2
        if not arrivals:
            report.missing(f"port register skew, {corner}", f"clock arrivals in {path}")
            continue
        for clock, registers in sorted(arrivals.items()):
            mean = sum(registers.values()) / len(registers)
            spread = max(abs(value - mean) for value in registers.values())
            limit = max(SKEW_SHARE * periods[clock], SKEW_FLOOR_PS)
            report.row(f"port register skew {clock}, {corner}", f"{limit:.1f} ps from mean",
                       f"{spread:.1f} ps over {len(registers)}, mean {mean:.1f} ps", spread <= limit)

        levels = defaultdict(list)
        for clock in RELATED:
            for name, value in arrivals.get(clock, {}).items():
                levels["partitions" if name.split("/")[0] in copies else "top"].append(value)
        limit = max(SKEW_SHARE * periods[RELATED[0]], SKEW_FLOOR_PS)
        if len(levels) < 2:
            report.missing(f"port register insertion, {corner}", "port registers of the top or the partitions")
            continue
        top, partitions = (sum(levels[key]) / len(levels[key]) for key in ("top", "partitions"))
        report.row(f"port register insertion top to partitions, {corner}", f"{limit:.1f} ps apart",
                   f"top {top:.1f} ps, partitions {partitions:.1f} ps", abs(top - partitions) <= limit,
                   key="targets-insertion")


def check_replay_path(report, build, periods):
    path = build / PARTITION / "reports" / "replay_path.rpt"
    if not path.is_file():
        report.missing("replay read path", str(path))
        return
    limit = REPLAY_SLACK_SHARE * periods["clk_core"]
    rows = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(.+?)\s+(-?[\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\S+ -> \S+$", line)
        if match:
            rows[match.group(1).strip()] = [float(value) for value in match.groups()[1:]]
    for stage in REPLAY_STAGES:
        if stage not in rows:
            report.missing(f"replay read path, {stage}", f"its row in {path}")
            continue
        slack, wire, span = rows[stage]
        report.row(f"replay read path, {stage}", f"slack >= {limit:.1f} ps",
                   f"{slack:.1f} ps, {wire:.1f} um of wire, {span:.1f} um apart", slack >= limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with LEVEL/placed.def or final.def")
    parser.add_argument("--reports", default="build/checks", help="folder of the flat timing reports")
    parser.add_argument("--limits", default="signoff/tr_top.limits.toml")
    args = parser.parse_args()
    build = Path(args.build)
    report = Report()

    print(f"{'target':48s} {'limit':24s} {'measured':52s} result")
    placed = {}
    for level in (PARTITION, TOP):
        path = latest_def(build, level)
        if path is None:
            report.missing(f"layout of {level}", f"{build / level}/final.def or placed.def")
        else:
            print(f"{level}: {path}")
            placed[level] = read_def(path)
    if len(placed) == 2:
        check_outline(report, build, placed)
        check_vt(report, placed)
        check_chains(report, build, placed)
        check_bus(report, placed)
    check_port_registers(report, Path(args.reports), clock_periods(args.limits))
    check_replay_path(report, build, clock_periods(args.limits))

    misses = report.misses
    if report.failed:
        print(f"targets: {report.failed} missed" + (f", {misses} more listed as open" if misses else ""))
    else:
        print(f"targets: no unlisted miss, {misses} listed as open" if misses else "targets: PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
