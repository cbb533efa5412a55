"""The changed-register search on small netlists: what it must find, what it may prove
unchanged, and the netlists and lists it must refuse."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "cones.py"

LIBERTY = """
library (small) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AND2x4_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { next_state : "!D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; }
  }
}
"""

# Register c takes a AND b, register d takes the inverse of a.
OLD = """
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire qc;
  wire qd;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(a), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \\c$_DFF_P_  (.CLK(clk), .D(n1), .QN(qc));
  DFFHQNx1_ASAP7_75t_L \\d$_DFF_P_  (.CLK(clk), .D(n2), .QN(qd));
  INVx1_ASAP7_75t_R g3 (.A(qc), .Y(y));
endmodule
"""


def run(tmp_path, new, *extra, old=OLD):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "old.v").write_text(old)
    (tmp_path / "new.v").write_text(new)
    return subprocess.run([sys.executable, str(SCRIPT), "--old", str(tmp_path / "old.v"),
                           "--new", str(tmp_path / "new.v"), "--liberty", str(tmp_path / "small.lib"),
                           "--out", str(tmp_path / "cones.tcl"), *map(str, extra)],
                          capture_output=True, text=True)


def changed(result):
    return {line.split()[0]: line.split()[1] for line in result.stdout.splitlines()[1:]
            if not line.startswith("cones:")}


def test_same_netlist_has_no_change(tmp_path):
    result = run(tmp_path, OLD)
    assert result.returncode == 0, result.stdout
    assert changed(result) == {}


def test_other_drive_and_flop_kind_are_no_change(tmp_path):
    new = OLD.replace("AND2x2_ASAP7_75t_R g1", "AND2x4_ASAP7_75t_L g1").replace("c$_DFF_P_", "c$_DFFE_PP_")
    result = run(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert changed(result) == {}


def test_equal_function_of_other_structure_is_proved(tmp_path):
    # a AND b as NOR of the inverses
    new = OLD.replace("AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));",
                      "INVx1_ASAP7_75t_R g4 (.A(b), .Y(nb));\n  NOR2x1_ASAP7_75t_R g1 (.A(n2), .B(nb), .Y(n1));")
    new = new.replace("  wire qc;", "  wire qc;\n  wire nb;")
    result = run(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert changed(result) == {}
    assert "1 registers of other structure proved unchanged" in result.stdout


def test_changed_function_is_found(tmp_path):
    new = OLD.replace("AND2x2_ASAP7_75t_R g1", "OR2x2_ASAP7_75t_R g1")
    result = run(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert changed(result) == {"c$_DFF_P_": "changed"}
    cones = (tmp_path / "cones.tcl").read_text()
    assert "endpoint inst {c$_DFF_P_} D eco_n1" in cones
    assert "gate {eco_g1} OR2x2_ASAP7_75t_R" in cones
    assert "leaf eco_a port {a} {}" in cones


def test_new_register_and_its_reader(tmp_path):
    new = OLD.replace("  DFFHQNx1_ASAP7_75t_L \\d$_DFF_P_  (.CLK(clk), .D(n2), .QN(qd));",
                      "  DFFHQNx1_ASAP7_75t_L \\d$_DFF_P_  (.CLK(clk), .D(qe), .QN(qd));\n"
                      "  DFFHQNx1_ASAP7_75t_L \\e$_DFF_P_  (.CLK(clk), .D(n2), .QN(qe));")
    new = new.replace("  wire qd;", "  wire qd;\n  wire qe;")
    result = run(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert changed(result) == {"d$_DFF_P_": "changed", "e$_DFF_P_": "new"}
    cones = (tmp_path / "cones.tcl").read_text()
    assert "register {e$_DFF_P_} DFFHQNx1_ASAP7_75t_L new {CLK port {clk}}" in cones
    assert "leaf eco_qe register {e$_DFF_P_} {QN}" in cones


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, OLD.replace("endmodule", "  assign y = ;\nendmodule"))
    assert result.returncode == 1
    assert result.stdout.startswith("cones: FAIL, ")
    assert not (tmp_path / "cones.tcl").exists()


def test_registers_that_cannot_be_told_apart_fail(tmp_path):
    new = OLD.replace("\\d$_DFF_P_ ", "\\c$_DFFE_PP_ ")
    result = run(tmp_path, new)
    assert result.returncode == 1
    assert "cannot be told apart" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run(tmp_path, OLD.replace("INVx1_ASAP7_75t_R g3", "BUFx2_ASAP7_75t_R g3"))
    assert result.returncode == 1
    assert "BUFx2_ASAP7_75t_R is in no Liberty given" in result.stdout


def test_list_of_expected_registers(tmp_path):
    new = OLD.replace("AND2x2_ASAP7_75t_R g1", "OR2x2_ASAP7_75t_R g1")
    (tmp_path / "expected.txt").write_text("# registers\nc\n")
    assert run(tmp_path, new, "--expect", tmp_path / "expected.txt").returncode == 0
    (tmp_path / "expected.txt").write_text("c\nd\n")
    result = run(tmp_path, new, "--expect", tmp_path / "expected.txt")
    assert result.returncode == 1
    assert "1 missing (d)" in result.stdout
    assert not (tmp_path / "cones.tcl").exists()
