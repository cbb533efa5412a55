"""The spare reach check: its distance against a brute-force search, and its failures on
a damaged or spare-less level."""

import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_reach  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "spare_reach.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "spares"
DEF = CASES / "spare_reach.def"
LEF = CASES / "spare_reach.lef"


def brute_force(points, y, x0, x1, steps=2000):
    return max(min(abs(x0 + (x1 - x0) * step / steps - px) + abs(y - py) for px, py in points)
               for step in range(steps + 1))


def test_line_reach_matches_brute_force():
    generator = random.Random(7)
    for _ in range(300):
        points = [(generator.uniform(-5, 25), generator.uniform(-3, 3)) for _ in range(generator.randint(1, 5))]
        x0 = generator.uniform(0, 10)
        x1 = x0 + generator.choice([0.0, generator.uniform(0, 15)])
        y = generator.uniform(-2, 2)
        distance, _ = spare_reach.line_reach(points, y, x0, x1)
        expected = brute_force(points, y, x0, x1)
        assert expected - 1e-9 <= distance <= expected + (x1 - x0) / 2000 + 1e-9


def test_case_flop_reach():
    sites, macros, classes = spare_reach.read_lefs([LEF])
    rows, blocks, spares = spare_reach.read_def(DEF, sites, macros, classes, "spare_")
    flops = [(x, y) for kind, x, y, name in spares if kind == "SDFHx1"]
    distance, x, y = spare_reach.reach(flops, spare_reach.free_spans(rows, blocks))
    # Row 0 beside the macro, between the flops at (1.701, 0.675) and (17.091, 2.025)
    assert abs(distance - 9.045) < 1e-6
    assert (round(x, 3), y) == (10.071, 0.0)


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_clean_case_passes():
    result = run(DEF, "--lef", LEF, "--max-um", 10)
    assert result.returncode == 0, result.stdout
    assert "spare_reach: PASS" in result.stdout


def test_reach_above_limit_fails():
    result = run(DEF, "--lef", LEF, "--max-um", 9)
    assert result.returncode == 1
    assert "SDFHx1 reaches 9.04 um" in result.stdout


def test_limit_of_one_kind():
    assert run(DEF, "--lef", LEF, "--max-um", 9.1, "--max-um", "SDFHx1=9.0").returncode == 1
    assert run(DEF, "--lef", LEF, "--max-um", 9.0, "--max-um", "SDFHx1=9.1").returncode == 1
    assert run(DEF, "--lef", LEF, "--max-um", 9.1, "--max-um", "SDFHx1=9.05").returncode == 0


def test_level_without_spares_fails(tmp_path):
    damaged = tmp_path / "bare.def"
    damaged.write_text("".join(line for line in DEF.read_text().splitlines(True) if "spare_" not in line))
    result = run(damaged, "--lef", LEF)
    assert result.returncode == 1
    assert "no spare SDFHx1" in result.stdout


def test_unparsed_component_fails(tmp_path):
    damaged = tmp_path / "damaged.def"
    damaged.write_text(DEF.read_text().replace("spare_01_buf_0 BUFx4f_ASAP7_75t_R + PLACED (",
                                               "spare_01_buf_0 BUFx4f_ASAP7_75t_R + PLACED"))
    result = run(damaged, "--lef", LEF)
    assert result.returncode == 1
    assert "unparsed component spare_01_buf_0" in result.stdout


def test_missing_file_fails(tmp_path):
    assert run(tmp_path / "none.def", "--lef", LEF).returncode == 1
    assert run(DEF, "--lef", tmp_path / "none.lef").returncode == 1
