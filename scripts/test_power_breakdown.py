"""The power breakdown on a small hand-made run folder, whole and damaged."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_breakdown.py")

TABLE = [
    ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"),
    ("u_replay.u_bank0_lo.u_macro", "fakeram7_128x64", "0.004", "0.0", "0.0001", "0.0041"),
    ("u_replay.bank_enable_q[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_L", "0.0002", "0.0", "0.0", "0.0002"),
    ("u_replay.u_gate.u_icg", "ICGx1_ASAP7_75t_L", "0.00001", "0.0", "0.0", "0.00001"),
    ("hold12", "BUFx2_ASAP7_75t_R", "0.0", "0.00003", "0.0", "0.00003"),
    ("clkbuf_leaf_3_clk_core", "BUFx12f_ASAP7_75t_L", "0.0005", "0.0001", "0.0", "0.0006"),
    ("_101_", "AND2x2_ASAP7_75t_R", "0.0", "0.00002", "0.00001", "0.00003"),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", "0.0", "0.0", "0.0", "0.0"),
]

NETLIST = """module tr_reader (clk_core);
 input clk_core;
 fakeram7_128x64 \\u_replay.u_bank0_lo.u_macro  (.clk(n3), .ce_in(n1));
 SDFHx1_ASAP7_75t_L \\u_replay.bank_enable_q[0]$_SDFF_PP0_  (.CLK(n0), .D(n5), .QN(n1));
 ICGx1_ASAP7_75t_L \\u_replay.u_gate.u_icg  (.CLK(n0), .ENA(n1), .GCLK(n3));
 BUFx2_ASAP7_75t_R hold12 (.A(n4), .Y(n5));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_3_clk_core (.A(clk_core), .Y(n0));
 AND2x2_ASAP7_75t_R _101_ (.A(n1), .B(n1), .Y(n4));
endmodule
"""

CONFIG = '[power]\nmacro_mw.fakeram7_128x64 = 1.5\n'


def make_run(tmp_path, table=TABLE, power_mw=None):
    run = tmp_path / "tr_reader"
    (run / "power").mkdir(parents=True)
    (run / "layout").mkdir()
    (run / "power" / "instances.tsv").write_text("".join("\t".join(row) + "\n" for row in table))
    (run / "layout" / "final.v").write_text(NETLIST)
    total = sum(float(row[5]) for row in table[1:]) * 1e3 + 1.5
    (run / "report.json").write_text(json.dumps({"figures": {"power_mw": power_mw or total}}))
    config = tmp_path / "level.toml"
    config.write_text(CONFIG)
    return run, config


def run_script(run, config):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--config", str(config)],
                          capture_output=True, text=True)


def test_whole_table(tmp_path):
    result = run_script(*make_run(tmp_path))
    assert result.returncode == 0, result.stdout
    lines = {line.split("  ")[0].strip(): line for line in result.stdout.splitlines()}
    assert "4.100" in lines["macro"]
    assert "0.200" in lines["flip-flop"]
    assert "0.630" in lines["buffer and inverter"]
    assert "0.030" in lines["other logic"]
    # the hold buffer drives the AND, which drives the replay unit's register
    unit = [line for line in result.stdout.splitlines() if line.startswith("u_replay")][0]
    assert unit.split()[4] == "0.030"


def test_missing_row(tmp_path):
    result = run_script(*make_run(tmp_path, table=TABLE[:4] + TABLE[5:]))
    assert result.returncode == 1
    assert "not in the table" in result.stdout


def test_bad_figure(tmp_path):
    table = list(TABLE)
    table[2] = table[2][:2] + ("n/a",) + table[2][3:]
    result = run_script(*make_run(tmp_path, table=table))
    assert result.returncode == 1
    assert "not a number" in result.stdout


def test_total_not_sum(tmp_path):
    table = list(TABLE)
    table[5] = table[5][:5] + ("0.0009",)
    result = run_script(*make_run(tmp_path, table=table))
    assert result.returncode == 1
    assert "not the sum" in result.stdout


def test_unexplained_difference(tmp_path):
    result = run_script(*make_run(tmp_path, power_mw=9.0))
    assert result.returncode == 1
    assert "configuration explains" in result.stdout
