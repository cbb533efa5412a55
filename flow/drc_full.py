#!/usr/bin/env python3
"""Run the kit's KLayout DRC deck over a whole GDS and count its markers by rule."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.rdb as rdb

KIT_DECK = "platforms/asap7/drc/asap7.lydrc"


def fail(message):
    print(f"drc_full: FAIL {message}")
    sys.exit(2)


def job_decks(kit_deck, threads, skip, jobs):
    """The copies of the kit's deck that the jobs run, with the thread count pinned.

    Every copy keeps the deck's set-up, layers and derived layers, and takes every
    jobs-th rule section (### WELL, ### FIN, ...). A skipped rule has its lines blanked."""
    text = kit_deck.read_text()
    for rule in skip:
        text, count = re.subn(rf"^.*\.output\(\"{re.escape(rule)}\".*$", "", text, flags=re.M)
        if count == 0:
            fail(f"{kit_deck} has no rule {rule} to skip")
    text, count = re.subn(r"^threads\(\d+\)$", f"threads({threads})", text, flags=re.M)
    if count != 1:
        fail(f"{kit_deck} has {count} threads() lines, expected exactly one")
    if "</text>" not in text:
        fail(f"{kit_deck} is not a KLayout macro")
    body, tail = text.split("</text>", 1)
    head, *sections = re.split(r"(?m)^(?=###\s)", body)
    if len(sections) < jobs:
        fail(f"{kit_deck} has {len(sections)} rule sections, fewer than {jobs} jobs")
    return [head + "".join(sections[job::jobs]) + "</text>" + tail for job in range(jobs)]


def rule_name(category):
    # The deck writes one rule under a blank name, and several with the name and the
    # description run together (V1.AUX.1V1.AUX.1 : ...), so the rule is read from both.
    name = (category.name().strip() or category.description).split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def each_category(categories):
    for category in categories:
        yield category
        yield from each_category(category.each_sub_category())


def load(report):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except Exception as error:
        fail(f"cannot read {report}: {error}")
    return database


def count_markers(report):
    database = load(report)
    categories = {category.rdb_id(): category for category in each_category(database.each_category())}
    if not categories:
        fail(f"{report} has no rule category, so the deck wrote no check")
    rules = Counter({rule_name(category): 0 for category in categories.values()})
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            fail(f"{report} has a marker outside every rule category")
        rules[rule_name(category)] += 1
    return database.top_cell_name, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True, help="top cell, also the report's name")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=1, help="klayout runs side by side, each on a share of the rules")
    parser.add_argument("--threads", type=int, default=4, help="threads of each job")
    parser.add_argument("--skip", action="append", default=[], help="a rule left out of the run")
    parser.add_argument("--timeout", type=int, help="seconds before the run is stopped and fails")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--deck", type=Path, help="the kit's deck, by default under $FLOW_HOME")
    args = parser.parse_args()

    # Inputs
    if args.jobs < 1 or args.threads < 1 or args.jobs * args.threads > 6:
        fail(f"{args.jobs} jobs of {args.threads} threads, where at most 6 threads in all are allowed")
    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    if shutil.which(args.klayout) is None:
        fail(f"no {args.klayout} on the path")
    kit_deck = args.deck
    if kit_deck is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set, so the kit's deck cannot be found")
        kit_deck = Path(os.environ["FLOW_HOME"]) / KIT_DECK
    if not kit_deck.is_file():
        fail(f"no deck {kit_deck}")

    # Jobs
    # Old results go first, so that a run which stops early leaves no report to count.
    report = args.out / f"{args.top}.lyrdb"
    summary = args.out / "summary.txt"
    shutil.rmtree(args.out / "jobs", ignore_errors=True)
    for stale in (report, summary):
        stale.unlink(missing_ok=True)
    folders = []
    for job, text in enumerate(job_decks(kit_deck, args.threads, args.skip, args.jobs)):
        folder = args.out / "jobs" / str(job)
        folder.mkdir(parents=True)
        (folder / "asap7.lydrc").write_text(text)
        folders.append(folder)
    print(f"drc_full: {args.top} in {args.jobs} jobs of {args.threads} threads, logs in {args.out}/jobs",
          flush=True)

    # Run
    start = time.monotonic()
    running = []
    for folder in folders:
        command = [args.klayout, "-b", "-r", str(folder / "asap7.lydrc"),
                   "-rd", f"in_gds={args.gds.resolve()}", "-rd", f"report_file={(folder / 'job.lyrdb').resolve()}"]
        with (folder / "drc.log").open("w") as log:
            running.append(subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT))
    for folder, process in zip(folders, running):
        left = None if args.timeout is None else max(1, start + args.timeout - time.monotonic())
        try:
            status = process.wait(timeout=left)
        except subprocess.TimeoutExpired:
            for other in running:
                other.kill()
            fail(f"klayout did not finish in {args.timeout} s and was stopped")
        if status != 0:
            for other in running:
                other.kill()
            print("\n".join((folder / "drc.log").read_text(errors="replace").splitlines()[-15:]))
            fail(f"klayout of {folder} stopped with status {status} after {time.monotonic() - start:.0f} s")
        if not (folder / "job.lyrdb").is_file():
            fail(f"klayout wrote no report in {folder}")
    seconds = time.monotonic() - start

    # One report
    database = load(folders[0] / "job.lyrdb")
    for folder in folders[1:]:
        database.merge(load(folder / "job.lyrdb"))
    database.save(str(report))

    # Markers by rule
    top, rules = count_markers(report)
    if top != args.top:
        fail(f"the report checked cell '{top}', not '{args.top}'")
    total = sum(rules.values())
    width = max(len(name) for name in rules)
    lines = [
        f"level {args.top}",
        f"gds {args.gds}",
        f"deck {kit_deck} (deep, {args.jobs} jobs of {args.threads} threads)",
        f"time {seconds:.0f} s",
        f"not run {', '.join(args.skip) or 'none'}",
        f"rules {len(rules)}, with markers {sum(1 for count in rules.values() if count)}",
        "",
    ]
    lines += [f"{name:<{width}}  {count}" for name, count in sorted(rules.items())]
    lines += ["", f"{'total':<{width}}  {total}"]
    summary.write_text("\n".join(lines) + "\n")

    for name, count in sorted(rules.items()):
        if count:
            print(f"  {name}: {count}")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"drc_full: {verdict} {args.top}: {total} markers in {len(rules)} rules, {seconds:.0f} s, {summary}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
