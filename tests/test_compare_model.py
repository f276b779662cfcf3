# ---------------------------------------------------------------------------
# test_compare_model.py   Model comparison against good and bad models
# ---------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys
import types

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


# ===========================================================================
# Case analysis in flat timing
# ===========================================================================

KIT_LIBS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CASE_LIBS = [KIT_LIBS / name for name in ("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
                                          "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                          "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                                          "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]


def flat_case(tmp_path, scan_mode, blocking):
    """The reset port's latest arrival for setup in the small case, the register's own, and the log."""
    out = tmp_path / f"figures_{scan_mode}_{int(blocking)}.txt"
    body = compare_model.read_libs([str(lib) for lib in CASE_LIBS]) + f"""
read_verilog {CASES / 'case_blocked.v'}
link_design case_blocked
read_sdc {CASES / 'case_blocked.sdc'}
set_case_analysis {scan_mode} [get_ports scan_mode]
set register [find_timing_paths -from [get_ports rst_n] -to [get_pins u_stage/RESETN] -path_delay max]
puts "register setup [get_property $register slack]"
""" + (compare_model.CASE_BLOCKED if blocking else "") + f"""
set ::env(PORT_TIMING_OUT) {out}
""" + compare_model.PORT_TIMING_BY_PIN
    options = types.SimpleNamespace(views=tmp_path, threads=1, timeout=300)
    passed, log = compare_model.session("sta", f"case_{scan_mode}_{int(blocking)}", body, options)
    assert passed, log
    register = float(re.search(r"^register setup (\S+)$", log, re.M).group(1))
    return compare_model.read_figures(out)[("rst_n", "setup")], register, log


def test_case_blocked_input_ends_no_path(tmp_path):
    figure, register, log = flat_case(tmp_path, 0, True)
    assert "case analysis: 1 pins with every arc blocked: u_bypass_mux/A1" in log
    assert figure == pytest.approx(register, abs=0.01)


def test_flat_without_case_blocking_counts_the_bypass_input(tmp_path):
    figure, register, log = flat_case(tmp_path, 0, False)
    assert figure < register - 35


def test_shift_case_leaves_the_bypass_input_live(tmp_path):
    figure, register, log = flat_case(tmp_path, 1, True)
    assert "case analysis: 1 pins with every arc blocked: u_bypass_mux/B1" in log
    assert figure < register - 35


# ===========================================================================
# Checks of a second model
# ===========================================================================

def model_procs():
    """The Liberty procs of the model writing script, without its tool commands."""
    text = (ROOT / "flow" / "scripts" / "view_model.tcl").read_text()
    return "\n".join(re.findall(r"^proc \w+ .*?^\}$", text, re.M | re.S))


def take_checks(tmp_path, second, names, kinds):
    """The first case model with the named ports' checks of some kinds taken from a second model."""
    model = tmp_path / "model.lib"
    model.write_text((CASES / "checks_first.lib").read_text())
    copy = tmp_path / "second.lib"
    copy.write_text((CASES / second).read_text())
    script = tmp_path / "take.tcl"
    script.write_text(model_procs() + f"""
set ::env(VIEW_LIB) {model}
take_checks {copy} {{{' '.join(names)}}} {{{' '.join(kinds)}}}
""")
    done = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr, model.read_text()


def checks(model, pin):
    group = re.search(rf'pin\("{re.escape(pin)}"\) \{{(.*?)\n    \}}', model, re.S).group(1)
    return re.findall(r'timing_type : (\w+);\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', group)


def test_setup_exception_drops_setup_and_keeps_hold(tmp_path):
    code, log, model = take_checks(tmp_path, "checks_second.lib", ["scan_in[0]"], ["setup"])
    assert code == 0, log
    assert checks(model, "scan_in[0]") == [("hold_rising", "-355.1")]
    assert checks(model, "rst_core_n") == [("recovery_rising", "823.25"), ("removal_rising", "40.07")]


def test_hold_exception_takes_hold_and_keeps_setup(tmp_path):
    code, log, model = take_checks(tmp_path, "checks_second.lib", ["rst_core_n"], ["hold"])
    assert code == 0, log
    assert checks(model, "rst_core_n") == [("recovery_rising", "823.25"), ("removal_rising", "-54.17")]
    assert checks(model, "scan_in[0]") == [("setup_rising", "1524.5"), ("hold_rising", "-355.1")]


def test_second_model_without_the_pin_fails(tmp_path):
    code, log, model = take_checks(tmp_path, "two_clocks.lib", ["rst_core_n"], ["hold"])
    assert code != 0
    assert "no pin rst_core_n in the model" in log
