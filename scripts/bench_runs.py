#!/usr/bin/env python3
"""Write the file lists and the runs of a level's testbenches, as sign-off's bench check runs them."""

import argparse
import json
import sys
import tomllib
from pathlib import Path

MODELS = Path("tb/models")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def plusarg_entries(entries):
    if isinstance(entries, dict):
        return list(entries.values())
    return list(entries or [])


def bench_models(config):
    """Macro models that the sign-off configuration names, then the cell models beside them."""
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    models += [str(path) for path in sorted(MODELS.glob("*.sv")) if str(path) not in models]
    return models


def write_list(path, includes, defines, files):
    lines = [f"+incdir+{folder}" for folder in includes]
    lines += [f"+define+{name}" for name in defines]
    lines += files
    path.write_text("\n".join(lines) + "\n")


def defines_of(table):
    defines = table.get("defines") or []
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    return list(defines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="tr_reader or tr_top")
    parser.add_argument("--out", required=True, help="folder for the lists and runs.json")
    options = parser.parse_args()

    design = json.loads(Path(f"designs/{options.level}.json").read_text())
    config_path = Path(f"signoff/{options.level}.toml")
    config = tomllib.loads(config_path.read_text()) if config_path.exists() else {}
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sign-off adds the first clock's period last to every run.
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    benches = [design["bench"]] + config.get("extra_bench", [])
    design_files = design["files"] + bench_models(config)
    missing = [name for name in design_files if not Path(name).is_file()]

    runs = []
    for number, bench in enumerate(benches):
        files = design_files + bench["files"]
        missing += [name for name in bench["files"] if not Path(name).is_file()]
        file_list = out / f"{bench['top']}.f"
        write_list(file_list, (design.get("inc") or []) + (bench.get("inc") or []),
                   defines_of(design) + defines_of(bench), files)
        for plusargs in plusarg_entries(bench.get("plusargs")):
            runs.append({
                "level": options.level,
                "name": run_name(plusargs) if number == 0 else f"{bench['top']}:{run_name(plusargs)}",
                "top": bench["top"],
                "list": str(file_list),
                "timescale": bench.get("timescale") or design["bench"].get("timescale") or "1ns/1ps",
                "plusargs": plusargs.split() + [period],
            })

    if missing:
        sys.exit(f"bench_runs: missing files: {' '.join(missing)}")
    if not runs:
        sys.exit(f"bench_runs: designs/{options.level}.json lists no runs")
    names = [run["name"] for run in runs]
    if len(set(names)) != len(names):
        sys.exit("bench_runs: two runs share a name")
    (out / "runs.json").write_text(json.dumps(runs, indent=1) + "\n")
    print(f"bench_runs: {len(runs)} runs of {options.level} in {out / 'runs.json'}")


if __name__ == "__main__":
    main()
