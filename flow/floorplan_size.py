#!/usr/bin/env python3
"""Outline of both levels from the synthesized netlists: die at the starting
utilization counted flat, partitions in one row between the strips."""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROW = 0.27
SITE = 0.054
# Partition origins on this step keep its M1 to M5 tracks on the top's.
ORIGIN_X = 0.432
ORIGIN_Y = 2.16
# Columns as wide as the channels put the top's strap pairs at the middle of each.

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def kit_lefs():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
        [kit / "fakeram7_128x64.lef"]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell_counts(netlist):
    counts = Counter()
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def area_of(counts, sizes, blocks=()):
    cells = macros = 0.0
    count = 0
    for master, number in counts.items():
        if master in blocks:
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += number * width * height
        else:
            cells += number * width * height
            count += number
    return count, cells, macros


def snap(value, step, mode=round):
    return mode(value / step + 1e-9) * step


def outline(partition, top, utilization=0.63, aspect=1.4, column=4.32,
            channel=4.32, north=26.0, south=ORIGIN_Y, partitions=4):
    flat = partitions * (partition["cells"] + partition["macros"]) + top["cells"] + top["macros"]
    die_area = flat / utilization
    width = math.sqrt(die_area * aspect)
    channel = snap(channel, SITE)
    # W = 2 columns + 4 partitions + 3 channels, with the partition pitch on the origin step
    pitch = snap((width - 2 * column + channel) / partitions, ORIGIN_X)
    part_width = pitch - channel
    width = 2 * column + partitions * part_width + (partitions - 1) * channel
    height = snap(width / aspect, ROW)
    part_height = snap(height - south - north, ROW, math.floor)
    return {
        "flat_area": flat,
        "die_width": width, "die_height": height,
        "aspect": width / height,
        "utilization": flat / (width * height),
        "column": column, "channel": channel, "pitch": pitch,
        "south": south, "north": height - south - part_height,
        "part_width": part_width, "part_height": part_height,
        "part_utilization": (partition["cells"] + partition["macros"]) / (part_width * part_height),
        "part_free_utilization": partition["cells"] / (part_width * part_height - partition["macros"]),
    }


def level(netlist, sizes, blocks=()):
    counts = cell_counts(netlist)
    count, cells, macros = area_of(counts, sizes, blocks)
    return {"count": count, "cells": cells, "macros": macros,
            "blocks": sum(counts[b] for b in blocks)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="synthesized netlist of tr_reader")
    parser.add_argument("top", help="synthesized netlist of tr_top")
    parser.add_argument("--utilization", type=float, default=0.63)
    args = parser.parse_args()

    sizes = macro_sizes(kit_lefs())
    partition = level(args.partition, sizes)
    top = level(args.top, sizes, blocks=("tr_reader",))
    plan = outline(partition, top, args.utilization)

    print("| level | cells | cell area um2 | macro area um2 |")
    print("|---|---|---|---|")
    print(f"| tr_reader | {partition['count']} | {partition['cells']:.1f} | {partition['macros']:.1f} |")
    print(f"| tr_top own | {top['count']} | {top['cells']:.1f} | {top['macros']:.1f} |")
    print(f"| flat | {4 * partition['count'] + top['count']} | "
          f"{4 * partition['cells'] + top['cells']:.1f} | {4 * partition['macros'] + top['macros']:.1f} |")
    print()
    for key, value in plan.items():
        print(f"{key:24s} {value:.4f}")
    print()
    print("# flow/tr_top.cfg.tcl")
    print(f"set die_width {plan['die_width']:.3f}")
    print(f"set die_height {plan['die_height']:.3f}")
    print(f"set column_width {plan['column']:.3f}")
    print(f"set channel_width {plan['channel']:.3f}")
    print(f"set south_strip {plan['south']:.3f}")
    print("# flow/tr_reader.cfg.tcl")
    print(f"set die_width {plan['part_width']:.3f}")
    print(f"set die_height {plan['part_height']:.3f}")


if __name__ == "__main__":
    main()
