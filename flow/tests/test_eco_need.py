"""flow/scripts/eco_need.py: the ECO stage's decision on a further round, on small plans."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "eco_need.py"


def decide(tmp_path, skew, hold, slow, fast):
    files = []
    for name, text in (("skew.tsv", skew), ("hold.tsv", hold), ("slow.tsv", slow), ("fast.tsv", fast)):
        path = tmp_path / name
        path.write_text(text)
        files.append(str(path))
    decision = tmp_path / "decision"
    result = subprocess.run([sys.executable, str(SCRIPT), *files, str(decision)], capture_output=True, text=True)
    return result.returncode, decision.read_text() if decision.exists() else "", result.stderr


SKEW_MET = "tile\tg_tile[0].u_tile\t24.0\t20.0\nout\tu_a/CLK\tg_tile[0].u_tile\t29.9\t-\n"
CHECKS_MET = "setup\t2.80\nslew\t0\t0.30\ninside\t0\t0.00\n"


def test_met_layout_is_skipped(tmp_path):
    code, decision, _ = decide(tmp_path, SKEW_MET, "u_b/D\t3.80\n", CHECKS_MET, CHECKS_MET)
    assert code == 0
    assert decision.splitlines()[0] == "skip"


def test_late_pair_runs_the_round(tmp_path):
    code, decision, _ = decide(tmp_path, SKEW_MET + "in\tu_c/CLK\tg_tile[4].u_tile\t30.1\t12.0\n", "", CHECKS_MET, CHECKS_MET)
    assert code == 0
    assert decision.splitlines()[0] == "run"
    assert "u_c/CLK" in decision


def test_hold_miss_runs_the_round(tmp_path):
    code, decision, _ = decide(tmp_path, SKEW_MET, "u_b/D\t-0.10\n", CHECKS_MET, CHECKS_MET)
    assert code == 0 and decision.splitlines()[0] == "run"


def test_setup_and_slew_misses_run_the_round(tmp_path):
    code, decision, _ = decide(tmp_path, SKEW_MET, "", "setup\t-0.50\nslew\t0\t1.00\ninside\t0\t0.00\n", CHECKS_MET)
    assert code == 0 and decision.splitlines()[0] == "run"
    code, decision, _ = decide(tmp_path, SKEW_MET, "", CHECKS_MET, "setup\t90.0\nslew\t2\t-4.00\ninside\t0\t0.00\n")
    assert code == 0 and decision.splitlines()[0] == "run"


def test_hold_miss_inside_a_tile_runs_the_round(tmp_path):
    code, decision, _ = decide(tmp_path, SKEW_MET, "", CHECKS_MET, "setup\t90.0\nslew\t0\t4.00\ninside\t1\t-2.00\n")
    assert code == 0 and decision.splitlines()[0] == "run"
    assert "inside the tiles" in decision


def test_unreadable_inputs_fail(tmp_path):
    code, decision, error = decide(tmp_path, SKEW_MET, "", "setup\tx\nslew\t0\t1.0\ninside\t0\t0.00\n", CHECKS_MET)
    assert code == 2 and decision == "" and "not a number" in error
    code, decision, error = decide(tmp_path, SKEW_MET, "", "setup\t1.0\n", CHECKS_MET)
    assert code == 2 and "lacks inside, slew" in error
    code, decision, error = decide(tmp_path, "out\tu_a/CLK\tg_tile[0].u_tile\t1.0\t1.0\n", "", CHECKS_MET, CHECKS_MET)
    assert code == 2 and "names no tile" in error
    code, decision, error = decide(tmp_path, SKEW_MET, "u_b/D 3.0\n", CHECKS_MET, CHECKS_MET)
    assert code == 2 and "not understood" in error
