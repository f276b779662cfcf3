# ---------------------------------------------------------------------------
# test_compare_model.py   Model comparison against good and bad models
# ---------------------------------------------------------------------------

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "compare_model"
sys.path.insert(0, str(ROOT / "flow" / "scripts"))

import compare_model  # noqa: E402


def run(tmp_path, monkeypatch, model_case):
    """The block's comparison at one corner, with the timer's figures taken from cases."""
    figures = {True: compare_model.read_figures(CASES / "flat_ss.txt"),
               False: compare_model.read_figures(CASES / model_case)}
    monkeypatch.setattr(compare_model, "measure", lambda options, corner, libs, flat, *rest: figures[flat])
    monkeypatch.setattr(sys, "argv", ["compare_model.py", "--level", "fraser_rqd", "--views", str(tmp_path),
                                      "--block", "rqd_engine:" + str(tmp_path), "--corner", "ss", "cell.lib"])
    with pytest.raises(SystemExit) as ended:
        compare_model.main()
    return ended.value.code, (tmp_path / "model_vs_flat_func.txt").read_text()


# ===========================================================================
# Judgement
# ===========================================================================

def test_model_within_limit_passes(tmp_path, monkeypatch):
    code, table = run(tmp_path, monkeypatch, "model_ss.txt")
    assert code == 0, table
    assert "0 differences over 35 ps" in table


def test_optimistic_reset_check_fails(tmp_path, monkeypatch):
    code, table = run(tmp_path, monkeypatch, "model_ss_optimistic.txt")
    assert code == 1
    assert "rst_core_n" in table and "over 35" in table


def test_missing_arc_fails(tmp_path, monkeypatch):
    code, table = run(tmp_path, monkeypatch, "model_ss_missing_arc.txt")
    assert code == 1
    assert "only in flat" in table


# ===========================================================================
# Clock insertion of a model
# ===========================================================================

def test_insertion_of_each_clock_pin():
    flat = {("clk_core", "insertion_min"): 0.0, ("clk_fabric", "insertion_min"): 0.0}
    figures = {}
    compare_model.model_insertion_by_clock(CASES / "two_clocks.lib", figures, flat)
    assert figures == {("clk_core", "insertion_min"): 586.67, ("clk_core", "insertion_max"): 691.26,
                       ("clk_fabric", "insertion_min"): 639.76, ("clk_fabric", "insertion_max"): 654.98}


def test_insertion_left_out_where_flat_has_no_clock():
    figures = {}
    compare_model.model_insertion_by_clock(CASES / "two_clocks.lib", figures, {("clk_core", "insertion_min"): 0.0})
    assert set(figures) == {("clk_core", "insertion_min"), ("clk_core", "insertion_max")}
