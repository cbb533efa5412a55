"""The routed-level check fails on a report with a router violation, negative slack or a
logic cell in a row edge, or an SRAM clock pin off its gate."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_routed.py"
CLEAN = ("worst slack max 8.7\nrouter's check: 0 violations\nrow edge cells: 0\n"
         "SRAM clock pins not behind a gate: 0 of 8\nworst slack min 9.1\n")


def run(tmp_path, reader_text):
    for level, text in (("tr_reader", reader_text), ("tr_top", CLEAN)):
        reports = tmp_path / level / "reports"
        reports.mkdir(parents=True)
        (reports / "12_finish.rpt").write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path)], capture_output=True, text=True)


def test_clean_report_passes(tmp_path):
    assert run(tmp_path, CLEAN).returncode == 0


def test_router_violation_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("0 violations", "3 violations"))
    assert result.returncode == 1
    assert "FAIL tr_reader drc: 3" in result.stdout


def test_negative_hold_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("min 9.1", "min -1.5"))
    assert result.returncode == 1
    assert "FAIL tr_reader hold: -1.5" in result.stdout


def test_missing_line_fails(tmp_path):
    result = run(tmp_path, "worst slack max 8.7\n")
    assert result.returncode != 0


def test_cell_in_row_edge_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("row edge cells: 0", "row edge cells: 2"))
    assert result.returncode == 1
    assert "FAIL tr_reader edge: 2" in result.stdout


def test_missing_edge_line_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("row edge cells: 0\n", ""))
    assert result.returncode != 0


def test_ungated_sram_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("gate: 0 of 8", "gate: 2 of 8"))
    assert result.returncode == 1
    assert "FAIL tr_reader gated: 2" in result.stdout


def test_no_sram_counted_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("gate: 0 of 8", "gate: 0 of 0"))
    assert result.returncode != 0
