#!/usr/bin/env python3
"""flow/drc_compare.py on drawn reports: a new marker on a changed wire passes, one elsewhere fails."""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

ROOT = Path(__file__).resolve().parents[2]
START_DEF = ROOT / "tests/eco/start.def"


def report(path, boxes):
    database = rdb.ReportDatabase("drc")
    database.top_cell_name = "small"
    cell = database.create_cell("small")
    for rule, box in boxes:
        category = database.category_by_path(rule) or database.create_category(rule)
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DBox(*box))
    database.save(str(path))


def compare(folder, base, change):
    result = subprocess.run([sys.executable, str(ROOT / "flow/drc_compare.py"), "--base", str(base),
                             "--change", str(change), "--start", str(START_DEF),
                             "--final", str(folder / "final.def")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        # Net a moves from M2 to M3 along y = 1.2 um, from x = 1.2 to 5.1 um.
        text = START_DEF.read_text().replace("+ ROUTED M2 ( 1200 1200 ) ( 5100 * )", "+ ROUTED M3 ( 1200 1200 ) ( 5100 * )")
        (folder / "final.def").write_text(text)
        old = ("M2.S.1", (9.0, 9.0, 9.1, 9.1))
        report(folder / "base.lyrdb", [old])
        report(folder / "on_wire.lyrdb", [old, ("M3.S.1", (3.0, 1.18, 3.05, 1.22))])
        report(folder / "elsewhere.lyrdb", [old, ("M3.S.1", (15.0, 15.0, 15.05, 15.05))])
        cases = [("marker on the changed wire", "on_wire.lyrdb", 0, "drc_compare: PASS"),
                 ("marker away from every changed wire", "elsewhere.lyrdb", 1, "lie off the change's wires")]
        for title, change, code, text in cases:
            status, output = compare(folder, folder / "base.lyrdb", folder / change)
            if status == code and text in output:
                print(f"compare_cases: PASS, {title}")
            else:
                print(f"compare_cases: FAIL, {title} (exit {status}):\n{output}")
                failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
