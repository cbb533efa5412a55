#!/usr/bin/env python3
"""Hand-off check of both levels: every delivered view read in a fresh session."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
ROUTER_SCRIPT = REPO / "checks" / "handoff_router.tcl"
PARTITION = "tr_reader"
TOP = "tr_top"
PARTITION_INSTANCES = 4
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
# One constraints file for each mode and corner, since each corner has its own reference pins
MODE_CORNERS = tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("north", "south", "east", "west")
DATABASE_UNIT = 0.001
PIN_TOLERANCE = 0.01
SESSION_TIMEOUT = 1800
DETAIL_LINES = 12

LEVELS = {
    PARTITION: {"supply_layer": "M5", "top_layer": "M5", "metals": 5, "blocks": [], "extra": []},
    TOP: {"supply_layer": "M9", "top_layer": "M7", "metals": 9, "blocks": [PARTITION],
          "extra": ["bank_map.rst"]},
}

# The kit has no timing view of its tap cell, so the timer links it as a black box.
PHYSICAL_ONLY = re.compile(r"TAPCELL_ASAP7_75t_[LRS]+|FILLER\w*|DECAP\w*")

# Partition pins whose top-level nets may reach past the partition's own edge.
# scan_en is a static mode signal from one buffer tree for every scan flop of the top,
# which groups its sinks by place: a partition's pin shares a leaf net with the scan
# flops of the columns and channels nearby, and repair may drive it from there. It is
# timed in shift alone, at 200 MHz.
EXEMPT = {
    "scan_en": "leaf of the scan enable tree, shared with the scan flops of the columns and channels",
}


class Check:
    def __init__(self, level, name):
        self.level = level
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def print(self):
        verdict = "FAIL" if self.failures else "PASS"
        summary = f", {len(self.failures)} problem{'s' if len(self.failures) != 1 else ''}" \
            if self.failures else ""
        print(f"{self.level} {self.name}: {verdict}{summary}")
        for text in self.failures[:DETAIL_LINES]:
            print(f"    FAIL {text}")
        if len(self.failures) > DETAIL_LINES:
            print(f"    ... and {len(self.failures) - DETAIL_LINES} more")
        for text in self.notes:
            print(f"    note {text}")


def expected_files(level):
    names = [f"{level}.{extension}" for extension in ("gds", "lef", "v", "spef", "def")]
    names += [f"{level}_{corner}.{extension}" for corner in CORNERS for extension in ("lib", "latency")]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"{level}.pin_order.csv", f"{level}_scan_chains.json"]
    return names + LEVELS[level]["extra"]


def shorten(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# Sessions

class Session:
    def __init__(self, name, command, environment, report, log):
        self.name = name
        self.command = command
        self.environment = environment
        self.report = report
        self.log = log
        self.returncode = None
        self.lines = []
        self.log_text = ""

    def run(self):
        self.report.unlink(missing_ok=True)
        environment = dict(os.environ, **self.environment)
        with open(self.log, "w") as log:
            try:
                self.returncode = subprocess.run(self.command, env=environment, stdout=log,
                                                 stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT,
                                                 cwd=self.report.parent).returncode
            except subprocess.TimeoutExpired:
                self.returncode = "timeout"
            except OSError as error:
                self.returncode = f"not started ({error})"
        self.log_text = self.log.read_text(errors="replace")
        if self.report.suffix == ".rpt" and self.report.exists():
            self.lines = [line.split() for line in self.report.read_text().splitlines() if line.strip()]
        return self

    def rows(self, key):
        return [fields[1:] for fields in self.lines if fields[0] == key]

    def problems(self, allow_message=lambda text: False):
        """Every sign that the session did not read its views cleanly."""
        found = []
        if self.returncode != 0:
            found.append(f"{self.name} session ended with {self.returncode} (log {self.log})")
        if ["done"] not in self.lines:
            found.append(f"{self.name} session did not finish its report (log {self.log})")
        for line in self.log_text.splitlines():
            if line.startswith("[ERROR") or line.startswith("Error"):
                found.append(f"{self.name}: {line.strip()}")
        for fields in self.rows("read"):
            if fields[0] == "FAIL":
                found.append(f"read failed: {' '.join(fields[1:])}")
        for fields in self.rows("message"):
            text = " ".join(fields[1:])
            if not allow_message(text):
                found.append(f"{fields[0]}: {text}")
        return found


def tool_session(args, tool, level, step, folder, work, environment):
    name = f"{level}_{step}"
    if tool == "router":
        command = [args.router, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROUTER_SCRIPT)]
    else:
        command = [args.timer, "-no_init", "-no_splash", "-exit", str(ROUTER_SCRIPT)]
    report = work / f"{name}.rpt"
    environment = {"HANDOFF_STEP": step.split("_")[0], "HANDOFF_LEVEL": level, "HANDOFF_FOLDER": str(folder),
                   "HANDOFF_REPORT": str(report), **environment}
    return Session(name, command, environment, report, work / f"{name}.log")


def gds_session(args, level, folder, work):
    name = f"{level}_gds"
    command = [args.klayout_python, str(Path(__file__).resolve()), "--gds-session", level,
               str(folder / f"{level}.gds"), str(work / f"{name}.json"), "--technology", args.technology]
    for block in LEVELS[level]["blocks"]:
        command += ["--gds-block", f"{block}={folder.parent / block / f'{block}.gds'}"]
    return Session(name, command, {}, work / f"{name}.json", work / f"{name}.log")


# GDS reading, run under the Python that has the klayout module

def layer_map(technology):
    """Layer names of the kit's DEF reader map, as name -> (layer, datatype)."""
    text = Path(technology).read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def read_gds(args):
    import klayout.db as db

    level, path, out = args.gds_session
    layers = layer_map(args.technology)
    result = {"level": level}

    def box_microns(box, unit):
        return [round(value * unit, 6) for value in (box.left, box.bottom, box.right, box.top)]

    def die_of(layout, cell):
        index = layout.find_layer(*layers["DIEAREA"])
        if index is None or cell.shapes(index).is_empty():
            return None
        return cell.bbox(index)

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        result["error"] = str(error).splitlines()[0]
        Path(out).write_text(json.dumps(result))
        return
    unit = layout.dbu
    result["unit"] = unit
    result["top_cells"] = [cell.name for cell in layout.top_cells()]
    result["empty_cells"] = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if layout.has_cell(level):
        top = layout.cell(level)
        die = die_of(layout, top)
        result["die"] = box_microns(die, unit) if die else None
        result["metals"] = {}
        for name, (number, datatype) in layers.items():
            if re.fullmatch(r"M\d", name):
                index = layout.find_layer(number, datatype)
                result["metals"][name] = index is not None and not top.bbox(index).empty()
        for block_entry in args.gds_block:
            block, block_path = block_entry.split("=", 1)
            entry = {"present": layout.has_cell(block)}
            if entry["present"]:
                cell = layout.cell(block)
                entry["children"] = sum(1 for _ in cell.each_inst())
                block_die = die_of(layout, cell)
                entry["placements"] = []
                for instance in top.each_inst():
                    if instance.cell.name == block and block_die:
                        for transformation in instance.cell_inst.each_cplx_trans():
                            placed = block_die.transformed(transformation)
                            entry["placements"].append(box_microns(placed, unit))
                    elif instance.cell.name == block:
                        entry["placements"].append(None)
                if Path(block_path).exists():
                    own = db.Layout()
                    own.read(block_path)
                    if own.has_cell(block):
                        entry["own_children"] = sum(1 for _ in own.cell(block).each_inst())
            result.setdefault("blocks", {})[block] = entry
    Path(out).write_text(json.dumps(result))


# Views

def read_pin_order(path, check):
    rows = {}
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
        reader = csv.DictReader(lines)
        columns = ["pin", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            check.fail(f"{path.name} lacks the columns {', '.join(missing)}")
            return None
        for number, row in enumerate(reader, 2):
            try:
                entry = {"edge": row["edge"].strip(), "order": int(row["order"]), "layer": row["layer"].strip()}
                for column in ("x_um", "y_um", "width_um", "height_um"):
                    entry[column] = float(row[column])
            except (TypeError, ValueError):
                check.fail(f"{path.name} row {number} does not read: {row}")
                continue
            if entry["edge"] not in EDGES:
                check.fail(f"{path.name}: {row['pin']} has edge '{entry['edge']}'")
            if row["pin"] in rows:
                check.fail(f"{path.name}: {row['pin']} appears twice")
            rows[row["pin"]] = entry
    except OSError as error:
        check.fail(f"{path.name} does not read: {error}")
        return None
    return rows


def abstract_of(session):
    """Macro size, pins and shapes of the abstract as the router read them."""
    macro = session.rows("macro")
    if not macro or macro[0][1] == "missing":
        return None
    width, height = float(macro[0][1]), float(macro[0][2])
    pins = {fields[0]: {"direction": fields[1].lower(), "use": fields[2], "shapes": []}
            for fields in session.rows("pin")}
    for fields in session.rows("shape"):
        pins.setdefault(fields[0], {"direction": "", "use": "", "shapes": []})
        pins[fields[0]]["shapes"].append((fields[1], *map(float, fields[2:6])))
    obstructions = [(fields[0], *map(float, fields[1:5])) for fields in session.rows("obstruction")]
    return {"width": width, "height": height, "class": macro[0][3], "pins": pins,
            "obstructions": obstructions}


def direction(text):
    text = text.lower()
    return {"bidirect": "inout", "bidirectional": "inout"}.get(text, text)


def check_files(level, folder):
    check = Check(level, "files")
    for name in expected_files(level):
        path = folder / name
        if not path.is_file():
            check.fail(f"missing {name}")
        elif path.stat().st_size == 0:
            check.fail(f"empty {name}")
    check.note(f"{len(expected_files(level))} views expected in {folder}")
    return check


def check_abstract(level, session, abstract):
    check = Check(level, "abstract and timing views in the router")
    for problem in session.problems():
        check.fail(problem)
    if abstract is None:
        check.fail(f"the router has no macro {level}")
        return check
    if abstract["class"] != "BLOCK":
        check.fail(f"macro class {abstract['class']}, expected BLOCK")
    corners = {fields[0]: fields[1] for fields in session.rows("libcell")}
    for corner in CORNERS:
        if corners.get(corner, "missing") == "missing":
            check.fail(f"no cell {level} in the {corner} Liberty")
    check.note(f"SIZE {abstract['width']} x {abstract['height']} um, {len(abstract['pins'])} pins, "
               f"cells {', '.join(corners.get(corner, '-') for corner in CORNERS)}")
    check.note(f"pins as the router reads them: {session.report}")
    return check


def check_latency(level, folder):
    check = Check(level, "port register latency")
    figures = []
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.latency"
        try:
            fields = path.read_text().split()
            latency, count = float(fields[1]), int(fields[2])
            if fields[0] != "port_register_latency_ps" or count <= 0:
                raise ValueError
            figures.append(f"{corner} {latency} ps over {count} registers")
        except (OSError, IndexError, ValueError):
            check.fail(f"{path.name} does not read as 'port_register_latency_ps VALUE COUNT'")
    if figures:
        check.note(", ".join(figures))
    return check


def check_gds(level, session, abstract, block_abstract, partitions):
    check = Check(level, "GDS in KLayout")
    if session.returncode != 0 or not session.report.exists():
        check.fail(f"the GDS session ended with {session.returncode} (log {session.log})")
        return check
    result = json.loads(session.report.read_text())
    if "error" in result:
        check.fail(f"{level}.gds does not read: {result['error']}")
        return check
    if result["top_cells"] != [level]:
        check.fail(f"top cells {result['top_cells']}, expected [{level}] alone")
    if "die" not in result:
        check.fail(f"no cell {level}")
        return check
    if result["die"] is None:
        check.fail("no DIEAREA shape in the top cell")
    elif abstract:
        x1, y1, x2, y2 = result["die"]
        if abs(x1) > DATABASE_UNIT or abs(y1) > DATABASE_UNIT or \
                abs(x2 - x1 - abstract["width"]) > DATABASE_UNIT or abs(y2 - y1 - abstract["height"]) > DATABASE_UNIT:
            check.fail(f"die {result['die']} um differs from the LEF's SIZE "
                       f"{abstract['width']} x {abstract['height']}")
    metals = result.get("metals", {})
    count = LEVELS[level]["metals"]
    for number in range(1, 10):
        name = f"M{number}"
        if number <= count and not metals.get(name):
            check.fail(f"no shapes on {name}")
        if number > count and metals.get(name):
            check.fail(f"shapes on {name}, above the level's M{count}")
    empty = [name for name in result["empty_cells"] if not name.startswith("fakeram")]
    if empty:
        check.fail(f"cells without layout: {shorten(empty)}")
    for block, entry in result.get("blocks", {}).items():
        if not entry["present"] or not entry.get("children"):
            check.fail(f"no {block} cell with layout in the merged GDS")
            continue
        placements = entry["placements"]
        if len(placements) != PARTITION_INSTANCES:
            check.fail(f"{len(placements)} placements of {block}, expected {PARTITION_INSTANCES}")
        if entry.get("own_children") not in (None, entry["children"]):
            check.fail(f"{block} holds {entry['children']} instances in the top's GDS, "
                       f"{entry['own_children']} in its own")
        for placed in placements:
            if placed is None:
                check.fail(f"a {block} placement has no DIEAREA to compare")
            elif block_abstract and abs(placed[2] - placed[0] - block_abstract["width"]) > DATABASE_UNIT:
                check.fail(f"{block} placed at {placed} does not match its LEF's width")
            elif partitions and not any(all(abs(a - b) <= DATABASE_UNIT for a, b in zip(placed, box))
                                        for box in partitions.values()):
                check.fail(f"{block} placed at {placed} um stands on no partition of the DEF")
        check.note(f"{block}: {len(placements)} placements, {entry['children']} instances inside")
    if result["empty_cells"]:
        check.note(f"cells without layout (the kit has none for them): {shorten(result['empty_cells'])}")
    check.note(f"metal layers present: {' '.join(name for name, present in sorted(metals.items()) if present)}")
    return check


def check_netlist(level, folder, session):
    check = Check(level, "netlist in the timer")

    def allowed(text):
        match = re.search(r"module (\S+) not found", text)
        return bool(match and PHYSICAL_ONLY.fullmatch(match.group(1)))

    spef = str(folder / f"{level}.spef")
    for problem in session.problems(allowed):
        if spef not in problem:
            check.fail(problem)
    links = [fields for fields in session.rows("read") if fields[1] == "link"]
    if not links or links[0][0] != "ok":
        check.fail(f"{level} does not link")
    try:
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", (folder / f"{level}.v").read_text(), re.M)
    except OSError:
        modules = []
    if modules != [level]:
        check.fail(f"the netlist defines the modules {modules}, expected {level} alone")
    black_boxes = sorted({match.group(1) for fields in session.rows("message")
                          for match in [re.search(r"module (\S+) not found", " ".join(fields))] if match})
    if black_boxes:
        check.note(f"linked as black boxes: {', '.join(black_boxes)}")
    for block in LEVELS[level]["blocks"]:
        instances = session.rows("instance")
        unlinked = [fields[0] for fields in instances if fields[1] == "unlinked"]
        if len(instances) != PARTITION_INSTANCES or unlinked:
            check.fail(f"{len(instances)} instances of {block}, {len(unlinked)} unlinked; "
                       f"expected {PARTITION_INSTANCES}")
        else:
            check.note(f"{block}: {', '.join(fields[0] for fields in instances)} linked to {instances[0][1]}")
    check.note(f"{len(session.rows('port'))} ports")
    return check


def check_parasitics(level, folder, session):
    check = Check(level, "parasitics in the timer")
    spef = str(folder / f"{level}.spef")
    for problem in session.problems():
        if spef in problem:
            check.fail(problem)
    if session.returncode != 0 or ["done"] not in session.lines:
        check.fail(f"the timer session did not finish (log {session.log})")
    if not session.rows("annotation"):
        check.fail("the annotation was never reported")
    loaded = [fields[0] for fields in session.rows("unannotated") if fields[1] == "loaded"]
    unloaded = [fields[0] for fields in session.rows("unannotated") if fields[1] == "unloaded"]
    if loaded:
        check.fail(f"{len(loaded)} loaded drivers without parasitics: {shorten(loaded)}")
    check.note(f"{len(unloaded)} unloaded drivers without parasitics")
    return check


def check_constraints(level, folder, mode, session):
    check = Check(level, f"{mode} constraints in the timer")
    mode, corner = mode.split("_")
    for problem in session.problems(lambda text: "not found. Creating black box" in text):
        check.fail(problem)
    inside = (folder.resolve(), folder.absolute())
    outside = [fields[0] for fields in session.rows("sourced")
               if not any(Path(fields[0]).is_relative_to(root) for root in inside)]
    for path in outside:
        check.fail(f"{level}_{mode}_{corner}.sdc sources {path}, outside the hand-off folder")
    clocks = session.rows("clock")
    if clocks:
        check.note(f"clocks: {', '.join(f'{name} {float(period):g} ps' for name, period in clocks)}")
    else:
        check.fail("no clock defined")
    return check


def check_pin_sets(level, abstract, views, netlist, order):
    check = Check(level, "pin names and directions")
    if abstract is None:
        check.fail("no abstract to compare")
        return check
    lef = {}
    for name, pin in abstract["pins"].items():
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                check.fail(f"{name} is USE {pin['use']} in the LEF, expected {SUPPLIES[name]}")
        elif pin["use"] in ("POWER", "GROUND"):
            check.fail(f"supply pin {name} in the LEF, only VDD and VSS are expected")
        else:
            lef[name] = pin["direction"]
    for name in SUPPLIES:
        if name not in abstract["pins"]:
            check.fail(f"no {name} pin in the LEF")

    sources = {f"{corner} Liberty": {fields[1]: direction(fields[2]) for fields in views.rows("libpin")
                                     if fields[0] == corner} for corner in CORNERS}
    sources["netlist"] = {fields[0]: direction(fields[1]) for fields in netlist.rows("port")}
    sources["pin order file"] = {name: None for name in (order or {})}
    for source, pins in sources.items():
        if not pins:
            check.fail(f"no pins from the {source}")
            continue
        supplies = sorted(set(pins) & set(SUPPLIES))
        if supplies:
            check.fail(f"supply pins {', '.join(supplies)} in the {source}, expected in the LEF only")
        extra = set(pins) - set(lef) - set(SUPPLIES)
        missing = set(lef) - set(pins)
        if extra:
            check.fail(f"{len(extra)} pins in the {source} but not in the LEF: {shorten(extra)}")
        if missing:
            check.fail(f"{len(missing)} LEF pins missing from the {source}: {shorten(missing)}")
        turned = sorted(name for name in set(pins) & set(lef) if pins[name] and pins[name] != lef[name])
        if turned:
            check.fail(f"{len(turned)} pins with another direction in the {source}: "
                       f"{shorten(f'{name} ({pins[name]}, LEF {lef[name]})' for name in turned)}")
    check.note(f"{len(lef)} signal pins and {len(set(abstract['pins']) & set(SUPPLIES))} supply pins in the LEF")
    return check


def check_pin_shapes(level, abstract, order):
    check = Check(level, "pin layers, positions and edges")
    if abstract is None:
        check.fail("no abstract")
        return check
    width, height = abstract["width"], abstract["height"]
    supply_layer = LEVELS[level]["supply_layer"]

    def outside(shape):
        _, x1, y1, x2, y2 = shape
        return x1 < -DATABASE_UNIT / 2 or y1 < -DATABASE_UNIT / 2 or \
            x2 > width + DATABASE_UNIT / 2 or y2 > height + DATABASE_UNIT / 2

    # Supply pins
    for name in SUPPLIES:
        shapes = abstract["pins"].get(name, {}).get("shapes", [])
        layers = {}
        for shape in shapes:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
        stray = {layer: count for layer, count in layers.items() if layer != supply_layer}
        if stray:
            check.fail(f"{name} has shapes off {supply_layer}: "
                       f"{', '.join(f'{count} on {layer}' for layer, count in sorted(stray.items()))}")
        if not layers.get(supply_layer):
            check.fail(f"{name} has no shape on {supply_layer}")
        beyond = [shape for shape in shapes if outside(shape)]
        if beyond:
            layer, x1, y1, x2, y2 = beyond[0]
            check.fail(f"{name} has {len(beyond)} shapes past the die, e.g. {layer} "
                       f"({x1} {y1}) ({x2} {y2}) against {width} x {height}")
        check.note(f"{name}: {', '.join(f'{count} shapes on {layer}' for layer, count in sorted(layers.items()))}")

    # Signal pins against the pin order file
    if order is None:
        check.fail("no pin order file to compare the signal pins with")
        return check
    for name, pin in sorted(abstract["pins"].items()):
        if name in SUPPLIES or name not in order:
            continue
        row = order[name]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [row["layer"]]:
            check.fail(f"{name} is on {'/'.join(layers) or 'no layer'} in the LEF, {row['layer']} in the file")
        shapes = [shape for shape in pin["shapes"] if shape[0] == row["layer"]] or pin["shapes"]
        if not shapes:
            continue
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if abs(centre[0] - row["x_um"]) > PIN_TOLERANCE or abs(centre[1] - row["y_um"]) > PIN_TOLERANCE:
            check.fail(f"{name} centre ({centre[0]:.4f}, {centre[1]:.4f}) in the LEF, "
                       f"({row['x_um']}, {row['y_um']}) in the file")
        if abs(x2 - x1 - row["width_um"]) > PIN_TOLERANCE or abs(y2 - y1 - row["height_um"]) > PIN_TOLERANCE:
            check.fail(f"{name} is {x2 - x1:.4f} x {y2 - y1:.4f} um in the LEF, "
                       f"{row['width_um']} x {row['height_um']} in the file")
        touches = {"south": y1 <= DATABASE_UNIT, "north": y2 >= height - DATABASE_UNIT,
                   "west": x1 <= DATABASE_UNIT, "east": x2 >= width - DATABASE_UNIT}
        if not touches.get(row["edge"]):
            actual = [edge for edge, touching in touches.items() if touching]
            check.fail(f"{name} is on the {row['edge']} edge in the file, "
                       f"{'the ' + '/'.join(actual) + ' edge' if actual else 'inside the die'} in the LEF")
        if any(outside(shape) for shape in pin["shapes"]):
            check.fail(f"{name} has a shape past the die")

    # Order along each edge
    for edge in EDGES:
        along = "x_um" if edge in ("north", "south") else "y_um"
        rows = sorted((row["order"], row[along], name) for name, row in order.items() if row["edge"] == edge)
        if [number for number, _, _ in rows] != list(range(1, len(rows) + 1)):
            check.fail(f"the {edge} edge's order numbers are not 1 to {len(rows)}")
        for (_, before, first), (_, after, second) in zip(rows, rows[1:]):
            if after < before - DATABASE_UNIT:
                check.fail(f"{second} follows {first} on the {edge} edge but lies "
                           f"{'west' if along == 'x_um' else 'south'} of it")
        if rows:
            check.note(f"{edge}: {len(rows)} pins")
    return check


def check_obstructions(level, abstract):
    check = Check(level, "obstructions")
    if abstract is None:
        check.fail("no abstract")
        return check
    top_layer = int(LEVELS[level]["top_layer"][1:])
    metals = LEVELS[level]["metals"]
    layers = {}
    for layer, x1, y1, x2, y2 in abstract["obstructions"]:
        if re.fullmatch(r"M\d", layer):
            box = layers.setdefault(layer, [x1, y1, x2, y2])
            layers[layer] = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
    for number in range(1, 10):
        box = layers.get(f"M{number}")
        if number <= top_layer and box is None:
            check.fail(f"no obstruction on M{number}")
        elif number <= top_layer and (box[0] > DATABASE_UNIT or box[1] > DATABASE_UNIT or
                                      box[2] < abstract["width"] - DATABASE_UNIT or
                                      box[3] < abstract["height"] - DATABASE_UNIT):
            check.fail(f"the obstruction on M{number} spans only {box}")
        if number > metals and box is not None:
            check.fail(f"obstruction on M{number}, above the level's M{metals}")
    check.note(f"metal obstructions on {' '.join(sorted(layers))}")
    return check


def check_scan_chains(level, folder):
    check = Check(level, "scan chains")
    try:
        chains = json.loads((folder / f"{level}_scan_chains.json").read_text())
        netlist = (folder / f"{level}.v").read_text()
    except (OSError, ValueError) as error:
        check.fail(f"does not read: {error}")
        return check
    instances = {match.replace("\\", "") for match in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", netlist, re.M)}
    if chains.get("level") != level:
        check.fail(f"written for level {chains.get('level')}")
    absent = []
    for chain in chains.get("chains", []):
        flops = chain.get("flops", [])
        if chain.get("length") != len(flops):
            check.fail(f"chain {chain.get('index')} gives length {chain.get('length')} for {len(flops)} flops")
        absent += [flop for flop in flops if flop.replace("\\", "") not in instances]
    if absent:
        check.fail(f"{len(absent)} chain flops not in the netlist: {shorten(absent, 3)}")
    if not chains.get("chains"):
        check.fail("no chains")
    check.note(f"{len(chains.get('chains', []))} chains, "
               f"{sum(len(chain.get('flops', [])) for chain in chains.get('chains', []))} flops")
    return check


def check_channels(session, partition_order):
    """Each partition pin's top-level net stays on the side of the partition that its edge faces."""
    check = Check(TOP, f"{PARTITION} pin edges against the top's strips and channels")
    for problem in session.problems():
        check.fail(problem)
    check.note(f"layout from {session.environment['HANDOFF_DEF']}")
    partitions = {fields[0]: list(map(float, fields[1:5])) for fields in session.rows("partition")}
    if len(partitions) != PARTITION_INSTANCES:
        check.fail(f"{len(partitions)} instances of {PARTITION} in the DEF, expected {PARTITION_INSTANCES}")
    if partition_order is None:
        check.fail(f"no pin order file of {PARTITION}, so each pin's edge is taken from its place")
        partition_order = {}

    terminals = {(fields[0], fields[1]): list(map(float, fields[3:7])) for fields in session.rows("terminal")}
    disagree = {}
    exempt = {}
    for fields in session.rows("reach"):
        instance, pin, net, kind, other, master, other_pin, io = fields[:8]
        instance_box = list(map(float, fields[8:12]))
        pin_box = list(map(float, fields[12:16]))
        box = pin_box if master == PARTITION else instance_box
        x1, y1, x2, y2 = partitions[instance]
        edge = partition_order.get(pin, {}).get("edge")
        if edge not in EDGES:
            terminal = terminals[(instance, pin)]
            gaps = {"south": terminal[1] - y1, "north": y2 - terminal[3], "west": terminal[0] - x1,
                    "east": x2 - terminal[2]}
            edge = min(gaps, key=gaps.get)
        # Another partition's pin counts by the edge line that it stands on, since
        # every partition spans the same rows.
        if master == PARTITION:
            side = {"south": box[1] <= y1 + DATABASE_UNIT, "north": box[3] >= y2 - DATABASE_UNIT,
                    "west": box[0] <= x1 + DATABASE_UNIT, "east": box[2] >= x2 - DATABASE_UNIT}[edge]
        else:
            side = {"south": box[3] <= y1 + DATABASE_UNIT, "north": box[1] >= y2 - DATABASE_UNIT,
                    "west": box[2] <= x1 + DATABASE_UNIT, "east": box[0] >= x2 - DATABASE_UNIT}[edge]
        if side:
            continue
        what = f"{'port' if kind == 'port' else master} {other}{'' if kind == 'port' else '/' + other_pin} " \
               f"({io.lower()}) at ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})"
        target = exempt if pin in EXEMPT else disagree
        target.setdefault((instance, pin, edge, net), []).append(what)
    for (instance, pin, edge, net), reached in sorted(disagree.items()):
        check.fail(f"{instance}/{pin} ({edge} edge, net {net}) reaches {'; '.join(reached[:3])}"
                   + (f" and {len(reached) - 3} more" if len(reached) > 3 else ""))
    for pin, reason in EXEMPT.items():
        count = sum(len(reached) for key, reached in exempt.items() if key[1] == pin)
        check.note(f"{pin} exempt ({reason}): {count} connections off its edge's side")
        for (instance, _, edge, net), reached in sorted(exempt.items()):
            for what in reached:
                if "(output)" in what:
                    check.note(f"{instance}/{pin} ({edge} edge, net {net}) is driven by {what}")
    check.note(f"{len(terminals)} partition pins traced, {len(disagree)} off their edge's side")
    for fields in session.rows("open"):
        check.note(f"{fields[0]}/{fields[1]} is unconnected")
    return check, partitions


# Driver

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=REPO / "build" / "handoff")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "checks" / "handoff")
    parser.add_argument("--build", type=Path, default=REPO / "build", help="for the top's DEF if not handed off")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--router", default="openroad")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", sys.executable))
    parser.add_argument("--technology", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                     / "platforms" / "asap7" / "KLayout" / "asap7.lyt"))
    parser.add_argument("--gds-session", nargs=3, metavar=("LEVEL", "GDS", "OUT"), help=argparse.SUPPRESS)
    parser.add_argument("--gds-block", action="append", default=[], help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.gds_session:
        read_gds(args)
        return 0

    handoff = args.handoff.absolute()
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    folders = {level: handoff / level for level in LEVELS}

    # Sessions
    sessions = {}
    for level, folder in folders.items():
        blocks = LEVELS[level]["blocks"]
        lefs = " ".join(str(folders[block] / f"{block}.lef") for block in blocks)
        libs = " ".join(str(folders[block] / f"{block}_slow.lib") for block in blocks)
        partition = {"HANDOFF_PARTITION": PARTITION} if blocks else {}
        sessions[level, "views"] = tool_session(args, "router", level, "views", folder, work,
                                                {"HANDOFF_BLOCK_VIEWS": lefs})
        sessions[level, "netlist"] = tool_session(args, "timer", level, "netlist", folder, work,
                                                  {"HANDOFF_BLOCK_VIEWS": libs, **partition})
        for mode in MODE_CORNERS:
            sessions[level, mode] = tool_session(args, "timer", level, f"constraints_{mode}", folder, work,
                                                 {"HANDOFF_BLOCK_VIEWS": libs,
                                                  "HANDOFF_SDC": str(folder / f"{level}_{mode}.sdc")})
        sessions[level, "gds"] = gds_session(args, level, folder, work)
        if blocks:
            layout = folder / f"{level}.def"
            if not layout.is_file():
                layout = args.build / level / "final.def"
            sessions[level, "channels"] = tool_session(args, "router", level, "channels", folder, work,
                                                       {"HANDOFF_BLOCK_VIEWS": lefs, "HANDOFF_DEF": str(layout),
                                                        **partition})
    print(f"handoff check: {handoff}, {len(sessions)} sessions, {args.jobs} at a time, logs in {work}")
    sys.stdout.flush()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(Session.run, sessions.values()))

    # Checks
    checks = []
    abstracts = {level: abstract_of(sessions[level, "views"]) for level in LEVELS}
    partition_order = None
    for level, folder in folders.items():
        checks.append(check_files(level, folder))
        order_check = Check(level, "pin order file")
        order = read_pin_order(folder / f"{level}.pin_order.csv", order_check)
        if order is not None:
            order_check.note(f"{len(order)} pins")
        if level == PARTITION:
            partition_order = order
        partitions = None
        channel_check = None
        if (level, "channels") in sessions:
            channel_check, partitions = check_channels(sessions[level, "channels"], partition_order)
        checks.append(check_abstract(level, sessions[level, "views"], abstracts[level]))
        checks.append(check_latency(level, folder))
        checks.append(check_gds(level, sessions[level, "gds"], abstracts[level],
                                abstracts.get(PARTITION) if level != PARTITION else None, partitions))
        checks.append(check_netlist(level, folder, sessions[level, "netlist"]))
        checks.append(check_parasitics(level, folder, sessions[level, "netlist"]))
        for mode in MODE_CORNERS:
            checks.append(check_constraints(level, folder, mode, sessions[level, mode]))
        checks.append(order_check)
        checks.append(check_pin_sets(level, abstracts[level], sessions[level, "views"],
                                     sessions[level, "netlist"], order))
        checks.append(check_pin_shapes(level, abstracts[level], order))
        checks.append(check_obstructions(level, abstracts[level]))
        checks.append(check_scan_chains(level, folder))
        if channel_check:
            checks.append(channel_check)

    for check in checks:
        check.print()
    failed = [check for check in checks if check.failures]
    print(f"HANDOFF CHECK {'FAIL' if failed else 'PASS'}: {len(checks) - len(failed)} of {len(checks)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
