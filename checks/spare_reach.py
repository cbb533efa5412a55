#!/usr/bin/env python3
"""Reach of each kind of spare cell in a routed level.

The reach of a kind is the largest distance, along x plus y, from any point of the
standard-cell rows (less macros and partitions) to the centre of the nearest spare of
that kind. It is taken exactly along the lower and upper edge of every row. A spare
counts only while it is free: no pin of it on a net other than its group's tie net.
"""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

KINDS = ["SDFHx1", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "INVx2", "BUFx4f", "AO22x1",
         "TIEHIx1", "TIELOx1"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
ROTATED = {"E", "W", "FE", "FW"}


class ReachError(Exception):
    pass


def read_lefs(paths):
    """Sizes of sites and macros in microns, and the classes of the macros."""
    sites, macros, classes = {}, {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise ReachError(f"no LEF {path}")
        site = macro = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (site, macro):
                if words[1] == site:
                    site = None
                else:
                    macro = None
            elif words[0] == "SIZE" and (site or macro):
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise ReachError(f"{path}:{number}: unparsed SIZE line")
                size = (float(match.group(1)), float(match.group(2)))
                if macro:
                    macros[macro] = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1].rstrip(";")
    return sites, macros, classes


def statements(path, last_section):
    """Statements of a DEF up to the end of the last section wanted, as lists of words."""
    words = []
    start = 0
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.split("#", 1)[0].strip()
            if text == f"END {last_section}":
                return
            if text.startswith("END ") and not words:
                yield number, text.split()
                continue
            if not words:
                start = number
            for word in text.split():
                if word == ";":
                    yield start, words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield start, words
                    words = []
                else:
                    words.append(word)
    raise ReachError(f"{path}: no END {last_section}")


def read_def(path, sites, macros, classes, prefix):
    """Rows, blocked boxes and spare centres of a DEF, in microns."""
    if not Path(path).is_file():
        raise ReachError(f"no DEF {path}")
    units = None
    rows, blocks, spares = [], [], []
    in_components = False
    for number, words in statements(path, "COMPONENTS"):
        try:
            head = words[0] if words else ""
            if head == "UNITS":
                units = float(words[3])
            elif head == "ROW":
                if units is None:
                    raise ReachError(f"{path}:{number}: ROW before UNITS")
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)$",
                                 " ".join(words))
                if not match or match.group(1) not in sites:
                    raise ReachError(f"{path}:{number}: unparsed ROW or unknown site")
                width, height = sites[match.group(1)]
                x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
                x0, y0 = x / units, y / units
                x1 = x0 + (across - 1) * step_x / units + width
                y1 = y0 + (up - 1) * step_y / units + height
                rows.append((x0, y0, x1, y1))
            elif head == "COMPONENTS":
                in_components = True
            elif in_components and head == "-":
                name, master = words[1], words[2]
                if "UNPLACED" in words and not name.startswith(prefix):
                    continue
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                        place = words[index + 2:index + 6]
                        break
                if master not in macros:
                    raise ReachError(f"{path}:{number}: component {name}, no LEF for {master}")
                if place is None or place[2] != ")":
                    raise ReachError(f"{path}:{number}: unparsed component {name} ({master})")
                x, y, orient = int(place[0]) / units, int(place[1]) / units, place[3]
                width, height = macros[master]
                if orient in ROTATED:
                    width, height = height, width
                if classes.get(master) == "BLOCK":
                    left = bottom = right = top = 0.0
                    if "HALO" in words:
                        index = words.index("HALO") + 1
                        if words[index] == "SOFT":
                            index += 1
                        left, bottom, right, top = (int(value) / units for value in words[index:index + 4])
                    blocks.append((x - left, y - bottom, x + width + right, y + height + top))
                if name.startswith(prefix):
                    spares.append((VT_SUFFIX.sub("", master), x + width / 2, y + height / 2, name))
        except (IndexError, TypeError, ValueError):
            raise ReachError(f"{path}:{number}: unparsed {' '.join(words[:3])}")
    if units is None or not rows:
        raise ReachError(f"{path}: no UNITS or no ROW")
    if not in_components:
        raise ReachError(f"{path}: no COMPONENTS")
    return rows, blocks, spares


def used_spares(path, prefix):
    """Spares with a pin on a net other than a group's tie net."""
    used = set()
    in_nets = False
    tie = re.compile(rf"^{re.escape(prefix)}\d+_tie$")
    with open(path) as channel:
        if not any(line.startswith("NETS ") for line in channel):
            return used
    for number, words in statements(path, "NETS"):
        head = words[0] if words else ""
        if head == "NETS":
            in_nets = True
        elif in_nets and head == "-":
            if len(words) < 2:
                raise ReachError(f"{path}:{number}: unparsed net")
            if tie.match(words[1]):
                continue
            text = " ".join(words[2:]).split(" + ")[0]
            for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text):
                if instance.startswith(prefix):
                    used.add(instance)
    return used


def free_spans(rows, blocks):
    """Stretches of row outside the blocked boxes: (y0, y1, x0, x1)."""
    spans = []
    for x0, y0, x1, y1 in rows:
        pieces = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocks:
            if by0 >= y1 or by1 <= y0:
                continue
            cut = []
            for left, right in pieces:
                if bx1 <= left or bx0 >= right:
                    cut.append((left, right))
                    continue
                if bx0 > left:
                    cut.append((left, bx0))
                if bx1 < right:
                    cut.append((bx1, right))
            pieces = cut
        spans.extend((y0, y1, left, right) for left, right in pieces if right > left)
    return spans


def line_reach(points, y, x0, x1):
    """Largest distance along x plus y from a point of the line from (x0, y) to (x1, y) to
    the nearest of points, and where it is: (distance, x)."""
    cones = sorted((px, abs(py - y)) for px, py in points)
    places = [px for px, _ in cones]
    rising, falling = [], []
    lowest = math.inf
    for px, offset in cones:
        lowest = min(lowest, offset - px)
        rising.append(lowest)
    lowest = math.inf
    for px, offset in reversed(cones):
        lowest = min(lowest, offset + px)
        falling.append(lowest)
    falling.reverse()

    # Between two breakpoints each cone lies wholly to one side, so the distance is
    # min(x + rising, falling - x) with the best cone of each side.
    breaks = sorted({x0, x1} | {px for px in places if x0 < px < x1})
    worst = (-1.0, x0)
    for low, high in zip(breaks, breaks[1:] or breaks):
        left = bisect.bisect_right(places, low)
        right = bisect.bisect_left(places, high)
        up = rising[left - 1] if left else math.inf
        down = falling[right] if right < len(cones) else math.inf
        candidates = [low, high]
        if up < math.inf and down < math.inf:
            candidates.append(min(max((down - up) / 2, low), high))
        for x in candidates:
            distance = min(x + up, down - x)
            if distance > worst[0]:
                worst = (distance, x)
    return worst


def reach(points, spans):
    """Largest distance from the spans' edges to the nearest of points: (distance, x, y)."""
    worst = (-1.0, 0.0, 0.0)
    for y0, y1, x0, x1 in spans:
        for y in (y0, y1):
            distance, x = line_reach(points, y, x0, x1)
            if distance > worst[0]:
                worst = (distance, x, y)
    return worst


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with sites, cells, macros or partitions (repeat)")
    parser.add_argument("--max-um", action="append", default=[],
                        help="largest reach allowed: a number for every kind, or KIND=NUMBER for one (repeat)")
    parser.add_argument("--kind", action="append", help="master without Vt suffix (repeat); default the spare group's")
    parser.add_argument("--prefix", default="spare_", help="start of the spares' instance names")
    args = parser.parse_args(argv)

    try:
        sites, macros, classes = read_lefs(args.lef)
        rows, blocks, placed = read_def(args.def_file, sites, macros, classes, args.prefix)
        used = used_spares(args.def_file, args.prefix)
    except ReachError as error:
        print(f"spare_reach: FAIL, {error}")
        return 1

    limits = {}
    for text in args.max_um:
        kind, _, value = text.rpartition("=")
        try:
            limits[kind or None] = float(value)
        except ValueError:
            print(f"spare_reach: FAIL, unparsed limit {text}")
            return 1

    spans = free_spans(rows, blocks)
    kinds = args.kind or KINDS
    unknown = [kind for kind in limits if kind is not None and kind not in kinds]
    if unknown or not spans:
        print(f"spare_reach: FAIL, {'limits for kinds not checked: ' + ', '.join(unknown) if unknown else 'no free row'}")
        return 1
    spares = [(kind, x, y) for kind, x, y, name in placed if name not in used]
    print(f"spare_reach: {args.def_file}, {len(rows)} rows, {len(blocks)} macros or partitions, "
          f"{len(placed)} spares, {len(placed) - len(spares)} of them used")
    print(f"{'kind':<10} {'count':>5} {'reach_um':>9}  farthest row point")
    failures = []
    for kind in kinds + sorted({spare[0] for spare in spares} - set(kinds)):
        points = [(x, y) for name, x, y in spares if name == kind]
        if not points:
            print(f"{kind:<10} {0:>5} {'-':>9}")
            failures.append(f"no spare {kind}")
            continue
        distance, x, y = reach(points, spans)
        print(f"{kind:<10} {len(points):>5} {distance:>9.2f}  ({x:.3f}, {y:.3f})")
        limit = limits.get(kind, limits.get(None))
        if limit is not None and distance > limit:
            failures.append(f"{kind} reaches {distance:.2f} um, above {limit:g}")
    if failures:
        print("spare_reach: FAIL, " + "; ".join(failures))
        return 1
    bounds = ", ".join(f"{kind or 'every kind'} within {limit:g} um" for kind, limit in limits.items())
    print("spare_reach: PASS" + (f", {bounds}" if bounds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
