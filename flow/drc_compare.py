#!/usr/bin/env python3
"""Compare the whole-die DRC reports of a layout and of its metal-only change, rule by rule.

A marker is matched by rule, cell and shape. Each marker of the change that the base
lacks is tested against the wires that the change added or removed (the routing
statements of every net whose wiring differs between the two DEFs): it lies on them
when its box comes within --halo um of one. The comparison fails when a new marker lies
off those wires, or when a report can't be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_full import each_category, load, rule_name  # noqa: E402


def markers(report):
    database = load(report)
    categories = {category.rdb_id(): category for category in each_category(database.each_category())}
    found = Counter()
    boxes = {}
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            sys.exit(f"drc_compare: FAIL, {report} has a marker outside every rule category")
        cell = database.cell_by_id(item.cell_id()).name()
        shapes = []
        box = None
        for value in item.each_value():
            shapes.append(value.to_s())
            geometry = None
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    geometry = getattr(value, kind)()
                    break
            if geometry is not None:
                bbox = geometry.bbox()
                box = bbox if box is None else box + bbox
        key = (rule_name(category), cell, " ".join(sorted(shapes)))
        found[key] += 1
        boxes[key] = box
    return database.top_cell_name, found, boxes


def nets(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"drc_compare: FAIL, {path} has no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        parts = re.split(r"(?:\+\s*ROUTED|\bNEW)\s+", match.group(2))
        entries[match.group(1)] = {" ".join(part.split()) for part in parts[1:]}
    return units, entries


def statement_boxes(statement, units):
    """Boxes in um around every point, segment and patch of a routing statement."""
    boxes = []
    points = []
    x = y = None
    for match in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)",
                             statement):
        if match.group(3) is not None:
            if x is None:
                continue
            dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(3, 7))
            boxes.append(((x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units))
            continue
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
    for first, second in zip(points, points[1:] or points):
        boxes.append((min(first[0], second[0]) / units, min(first[1], second[1]) / units,
                      max(first[0], second[0]) / units, max(first[1], second[1]) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DRC report of the base layout")
    parser.add_argument("--change", required=True, help="DRC report of the changed layout")
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--halo", type=float, default=0.1)
    options = parser.parse_args()

    base_top, base, _ = markers(options.base)
    change_top, change, boxes = markers(options.change)
    if base_top != change_top:
        sys.exit(f"drc_compare: FAIL, the reports' top cells differ ({base_top}, {change_top})")

    units, before = nets(options.start)
    _, after = nets(options.final)
    wires = []
    changed = 0
    for name in set(before) | set(after):
        difference = before.get(name, set()) ^ after.get(name, set())
        if difference:
            changed += 1
            for statement in difference:
                wires.extend(statement_boxes(statement, units))
    if not wires:
        sys.exit("drc_compare: FAIL, no changed wire found between the DEFs")

    def on_wires(box):
        if box is None:
            return False
        return any(box.left - options.halo <= x2 and x1 <= box.right + options.halo
                   and box.bottom - options.halo <= y2 and y1 <= box.top + options.halo
                   for x1, y1, x2, y2 in wires)

    new = change - base
    gone = base - change
    rules = sorted({key[0] for key in base} | {key[0] for key in change})
    table = defaultdict(lambda: Counter())
    off_wires = []
    for key, count in base.items():
        table[key[0]]["base"] += count
    for key, count in change.items():
        table[key[0]]["change"] += count
    for key, count in gone.items():
        table[key[0]]["gone"] += count
    for key, count in new.items():
        table[key[0]]["new"] += count
        if key[1] == change_top and on_wires(boxes[key]):
            table[key[0]]["on_change"] += count
        else:
            off_wires.append((key, count))

    print(f"nets with changed wiring: {changed}, {len(wires)} wire boxes, halo {options.halo} um")
    print(f"{'rule':24s} {'base':>8s} {'change':>8s} {'gone':>6s} {'new':>6s} {'on_change':>10s}")
    for rule in rules:
        row = table[rule]
        print(f"{rule:24s} {row['base']:8d} {row['change']:8d} {row['gone']:6d} {row['new']:6d} {row['on_change']:10d}")
    total = sum(base.values()), sum(change.values()), sum(gone.values()), sum(new.values())
    print(f"{'total':24s} {total[0]:8d} {total[1]:8d} {total[2]:6d} {total[3]:6d} "
          f"{sum(row['on_change'] for row in table.values()):10d}")
    for key, count in off_wires:
        print(f"new marker off the change's wires: {key[0]} in {key[1]} x{count}: {key[2][:120]}")
    if off_wires:
        print(f"drc_compare: FAIL, {sum(count for _, count in off_wires)} new markers lie off the change's wires")
        sys.exit(1)
    print("drc_compare: PASS, every new marker lies on the change's wires")


if __name__ == "__main__":
    main()
