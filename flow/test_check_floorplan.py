"""The floorplan check fails each fault planted in a copy of the placed levels."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "check_floorplan.py"
BUILD = Path(os.environ.get("LAYOUT_DIR", ROOT / "build"))
NETLISTS = {
    "tr_reader": os.environ.get("NETLIST_tr_reader", str(BUILD / "tr_reader" / "synth.v")),
    "tr_top": os.environ.get("NETLIST_tr_top", str(BUILD / "tr_top" / "synth.v")),
}


def run_check(build, flow=ROOT / "flow"):
    command = [sys.executable, str(CHECK), "--build", str(build), "--flow", str(flow)]
    for level, netlist in NETLISTS.items():
        command += ["--netlist", f"{level}={netlist}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    return result


@pytest.fixture
def placed(tmp_path):
    """A copy of both placed levels and the partition's abstract, to plant faults in."""
    for path in ("tr_reader/placed.def", "tr_reader/views/tr_reader.lef", "tr_top/placed.def"):
        source = BUILD / path
        assert source.exists(), f"{source} is missing: run the layout first"
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, tmp_path / path)
    return tmp_path


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    assert count == 1, f"{pattern} not found in {path}"
    path.write_text(changed)


def test_unmirrored_replay_macro_fails(placed):
    # A west-column SRAM turned back to R0 faces the die edge.
    edit(placed / "tr_reader/placed.def", r"^(\s+- \S+ fakeram7_128x64 \+ FIXED \( 0 \d+ \)) FN ;", r"\1 N ;")
    result = run_check(placed)
    assert result.returncode == 1
    assert "FAIL tr_reader replay macros" in result.stdout
    assert "away from the logic" in result.stdout


def test_front_end_pin_on_north_edge_fails(placed):
    top = placed / "tr_top/placed.def"
    height = re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", top.read_text()).group(1)
    text = top.read_text()
    top.write_text(re.sub(r"(- fe_s0_gate \+ NET fe_s0_gate [^;]*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \))",
                          rf"\g<1>{height}\2", text, flags=re.S))
    result = run_check(placed)
    assert result.returncode == 1
    assert "FAIL tr_top pin sides: fe_s0_gate on the north edge, planned south" in result.stdout


def test_partition_routing_above_m5_fails(placed, tmp_path):
    flow = tmp_path / "flow"
    shutil.copytree(ROOT / "flow", flow, ignore=shutil.ignore_patterns("__pycache__"))
    edit(flow / "tr_reader.cfg.tcl", r"^set signal_layers M2-M5$", "set signal_layers M2-M6")
    edit(flow / "tr_reader.cfg.tcl", r"^set max_layer M5$", "set max_layer M6")
    result = run_check(placed, flow)
    assert result.returncode == 1
    assert "FAIL tr_reader signal layers setting" in result.stdout


def test_broken_scan_chain_fails(placed):
    # One flop loses its scan input, which cuts its chain there.
    edit(placed / "tr_reader/placed.def", r"\( \S+ SI \) ", "")
    result = run_check(placed)
    assert result.returncode == 1
    assert "FAIL tr_reader scan chains" in result.stdout


def test_spare_flop_on_a_chain_fails(placed):
    # A chained flop renamed as a spare: spares must stay off the chains.
    path = placed / "tr_reader/placed.def"
    text = path.read_text()
    name = re.search(r"\( (\S+) SI \)", text).group(1)
    path.write_text(re.sub(rf"(?<=[\s(]){re.escape(name)}(?=\s)", "spare_99_chained", text))
    result = run_check(placed)
    assert result.returncode == 1
    assert "spare flops on a chain" in result.stdout
