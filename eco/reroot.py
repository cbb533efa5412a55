#!/usr/bin/env python3
"""Write a design description or a patch of the patched copy with paths from the project's root."""

import argparse
import json
import pathlib
import re
import sys

PATH_KEYS = ("files", "inc", "spec", "model")
BENCH_KEYS = ("files", "inc", "data")


def prefixed(value, prefix, copy):
    if isinstance(value, list):
        return [prefixed(item, prefix, copy) for item in value]
    if not (copy / value).exists():
        sys.exit(f"reroot: {value} is not in the copy at {copy}")
    return f"{prefix}/{value}"


def design(source, prefix, copy):
    data = json.loads(source.read_text())

    # The bench reads its cases from a folder that it is told, since it runs from here.
    bench = data.get("bench") or {}
    if bench.get("plusargs") is not None:
        bench["plusargs"] = [entry + f" +cases={prefix}/tests/cases" if "+test=cases" in entry else entry
                             for entry in bench["plusargs"]]
    for key in PATH_KEYS:
        if data.get(key) is not None:
            data[key] = prefixed(data[key], prefix, copy)
    bench = data.get("bench") or {}
    for key in BENCH_KEYS:
        if bench.get(key) is not None:
            bench[key] = prefixed(bench[key], prefix, copy)
    flow = data.get("flow") or {}
    if flow.get("sdc") is not None:
        flow["sdc"] = prefixed(flow["sdc"], prefix, copy)
    return json.dumps(data, indent=2) + "\n"


def patch(source, prefix):
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        if line.startswith("diff --git "):
            line = re.sub(r" ([ab])/", rf" \1/{prefix}/", line)
        elif line.startswith(("--- a/", "+++ b/")):
            line = line[:6] + prefix + "/" + line[6:]
        lines.append(line)
    if not any(line.startswith("+++ ") for line in lines):
        sys.exit(f"reroot: {source} holds no file to patch")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("design", "patch"))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    options = parser.parse_args()

    if options.kind == "design":
        text = design(options.source, options.prefix, pathlib.Path(options.prefix))
    else:
        text = patch(options.source, options.prefix)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    if not options.out.is_file() or options.out.read_text() != text:
        options.out.write_text(text)


if __name__ == "__main__":
    main()
