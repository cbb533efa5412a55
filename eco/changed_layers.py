#!/usr/bin/env python3
"""Layers whose shapes differ between two DEFs of one layout, and whether every cell stayed.

Fails when a component, a pin or a special net differs, or when a layer outside the
allowed ones changed. Signal wiring is compared statement by statement, each net's
routing statements as a set; a changed via counts on its cut and both metals.
"""

import argparse
import glob
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"(?:\+\s*ROUTED|\bNEW)\s+")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            sys.exit(f"changed_layers: FAIL, {path} has no {name} section")
        found[name] = match.group(1)
    return found


def lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    return vias


def def_vias(section):
    vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        body = match.group(2)
        layers = set(re.findall(r"\+ RECT (\S+)", body)) | set(re.findall(r"\+ POLYGON (\S+)", body))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if rule:
            layers |= set(rule.groups())
        vias[match.group(1)] = layers
    return vias


def net_entries(section):
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", section, re.M | re.S):
        entries[match.group(1)] = match.group(2)
    return entries


def statements(entry):
    parts = STATEMENT.split(entry)
    return {" ".join(part.split()) for part in parts[1:]}


def statement_layers(statement, vias):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
        elif re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "STYLE"):
            sys.exit(f"changed_layers: FAIL, unknown via or keyword {word} in: {statement[:80]}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions (globs allowed)")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may change")
    options = parser.parse_args()

    start = sections(options.start)
    final = sections(options.final)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            failures.append(f"{name} differ")

    vias = lef_vias([path for pattern in options.lef for path in sorted(glob.glob(pattern))])
    vias.update(def_vias(start["VIAS"]))
    vias.update(def_vias(final["VIAS"]))
    if not vias:
        sys.exit("changed_layers: FAIL, no via definitions read")

    before = net_entries(start["NETS"])
    after = net_entries(final["NETS"])
    nets_by_layer = defaultdict(set)
    changed_nets = 0
    for name in sorted(set(before) | set(after)):
        old = statements(before.get(name, ""))
        new = statements(after.get(name, ""))
        if old == new and (name in before) == (name in after):
            continue
        changed_nets += 1
        for statement in old ^ new:
            for layer in statement_layers(statement, vias):
                nets_by_layer[layer].add(name)

    print(f"nets with changed wiring: {changed_nets}")
    for layer in sorted(nets_by_layer, key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0))):
        print(f"  {layer}: {len(nets_by_layer[layer])} nets")
    outside = sorted(set(nets_by_layer) - set(options.allow))
    if outside:
        failures.append(f"layers outside {' '.join(options.allow)} changed: {' '.join(outside)}")
    print(f"masks changed: {' '.join(sorted(nets_by_layer)) or 'none'}")
    if failures:
        print("changed_layers: FAIL, " + "; ".join(failures))
        sys.exit(1)
    print("changed_layers: PASS, every component, pin and special net as at the start")


if __name__ == "__main__":
    main()
