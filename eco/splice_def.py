#!/usr/bin/env python3
"""Put the wiring of the routed nets from the routing session's DEF into the patched DEF."""

import argparse
import re
import sys


def nets_section(lines, path):
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: FAIL, {path} has no NETS section")
    return start, end


def vias_section(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("VIAS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END VIAS")), None)
    return lines[start:end] if start is not None and end is not None else None


def entries(lines, start, end, path):
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            sys.exit(f"splice_def: FAIL, {path} line {index + 1} does not start a net: {line.strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice_def: FAIL, {path}: the net at line {first + 1} does not end")
        found[line.split()[1]] = (first, index + 1)
        index += 1
    return found


def pins(entry):
    head = " ".join(entry).split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the routed nets' names, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("splice_def: FAIL, no net to splice")
    with open(options.patched) as handle:
        patched = handle.read().split("\n")
    with open(options.routed) as handle:
        routed = handle.read().split("\n")

    # A via that only the routing session defines would reach the patched DEF undefined.
    if vias_section(patched) != vias_section(routed):
        sys.exit("splice_def: FAIL, the VIAS sections of the two DEFs differ")

    patched_entries = entries(patched, *nets_section(patched, options.patched), options.patched)
    routed_entries = entries(routed, *nets_section(routed, options.routed), options.routed)

    # DEF escapes brackets in names; the list has the database's names.
    def key(name):
        return name.replace("\\", "")

    patched_keys = {key(name): name for name in patched_entries}
    routed_keys = {key(name): name for name in routed_entries}
    replacements = {}
    for name in names:
        if key(name) not in patched_keys or key(name) not in routed_keys:
            sys.exit(f"splice_def: FAIL, net {name} is missing from one of the DEFs")
        first, last = patched_entries[patched_keys[key(name)]]
        if any("+ ROUTED" in line for line in patched[first:last]):
            sys.exit(f"splice_def: FAIL, net {name} has a wire in the patched DEF")
        source_first, source_last = routed_entries[routed_keys[key(name)]]
        wiring = routed[source_first:source_last]
        if not any("+ ROUTED" in line for line in wiring):
            sys.exit(f"splice_def: FAIL, net {name} has no wire in the routed DEF")
        if pins(wiring) != pins(patched[first:last]):
            sys.exit(f"splice_def: FAIL, net {name} has other pins in the routed DEF")
        replacements[first] = (last, wiring)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, wiring = replacements[index]
            output.extend(wiring)
            index = last
        else:
            output.append(patched[index])
            index += 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice_def: {len(replacements)} nets spliced into {options.out}")


if __name__ == "__main__":
    main()
