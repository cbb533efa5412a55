#!/usr/bin/env python3
"""flow/gds_layers.py on drawn layouts: a new M2 wire and a V1 landing inside a cell's
M1 pin pass with V1 and M2 allowed; an M5 shape moved fails."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
LYP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"
M1, V1, M2, M5 = (19, 0), (21, 0), (20, 0), (50, 0)


def draw(path, extra=(), strap=(0, 5000, 20000, 5400)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(*M1)).insert(db.Box(0, 0, 200, 1000))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(1000, 1000))))
    top.shapes(layout.layer(*M5)).insert(db.Box(*strap))
    for layer, box in extra:
        top.shapes(layout.layer(*layer)).insert(db.Box(*box))
    layout.write(str(path))


def run(base, change, text, code):
    result = subprocess.run([sys.executable, str(ROOT / "flow/gds_layers.py"), "--base", str(base),
                             "--change", str(change), "--lyp", str(LYP), "--allow", "V1", "M2"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode == code and text in output, output


def main():
    if not LYP.is_file():
        sys.exit(f"gds_cases: FAIL, no layer properties at {LYP}")
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        draw(folder / "base.gds")
        # The via lands on M1 inside the cell's pin, so M1 stays as it was.
        draw(folder / "wired.gds", [(V1, (1050, 1400, 1150, 1500)), (M1, (1040, 1390, 1160, 1510)),
                                    (M2, (1000, 1400, 6000, 1500))])
        draw(folder / "moved.gds", strap=(0, 6000, 20000, 6400))
        cases = [("new M2 wire and V1 on a pin", "wired.gds", 0, "masks changed: M2 V1"),
                 ("M5 shape moved", "moved.gds", 1, "differ: M5")]
        for title, change, code, text in cases:
            good, output = run(folder / "base.gds", folder / change, text, code)
            print(f"gds_cases: {'PASS' if good else 'FAIL'}, {title}" + ("" if good else f":\n{output}"))
            failed += not good
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
