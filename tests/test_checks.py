# ---------------------------------------------------------------------------
# test_checks.py   Own checks against good and bad inputs
# ---------------------------------------------------------------------------

import argparse
import os
import random
import shlex
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPTS = os.path.join(ROOT, "scripts")
sys.path.insert(0, SCRIPTS)

import clock_tree  # noqa: E402
import flat_timing  # noqa: E402
import signoff_data  # noqa: E402
import stage_slack  # noqa: E402


def case(*parts):
    return os.path.join(CASES, *parts)


def script(name, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, name)] + list(arguments),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def tool(variable):
    """A simulator command line that make passes in; without it the test fails."""
    command = os.environ.get(variable)
    if not command:
        pytest.fail("%s is not set: run the checks' tests through make test-checks" % variable)
    return shlex.split(command)


# ===========================================================================
# Scan shift
# ===========================================================================


def scan_shift(tmp_path, netlist, chains):
    out = str(tmp_path / "scan")
    status, text = script("scan_shift.py", "bench", "--level", "partition", "--top", "scan_case",
                          "--netlist", case("scan_shift", netlist), "--chains", case("scan_shift", chains),
                          "--cell-models", os.path.join(os.environ.get("CHECKS_KIT_DIR", ""), "verilog", "stdcell"),
                          "--clock", "clk_core", "--out", out)
    assert status == 0, text
    with open(os.path.join(out, "simulation.log"), "w") as log:
        subprocess.run(tool("CHECKS_NETLIST_SIMULATOR") + ["-f", "files.f", "--top", "scan_shift_tb"],
                       cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    return script("scan_shift.py", "judge", "--out", out, "--log", os.path.join(out, "simulation.log"))


def test_scan_shift_passes_stitched_chains(tmp_path):
    status, text = scan_shift(tmp_path, "stitched.v", "chains.txt")
    assert status == 0, text
    assert "PASS, 2 chains, 5 flip-flops" in text


def test_scan_shift_finds_broken_link(tmp_path):
    status, text = scan_shift(tmp_path, "broken_link.v", "chains.txt")
    assert status == 1
    assert "chain  1 FAIL" in text and "output behaves as 1 flip-flops" in text


def test_scan_shift_finds_wrong_record(tmp_path):
    status, text = scan_shift(tmp_path, "stitched.v", "swapped_chains.txt")
    assert status == 1
    assert "not in recorded order, first at position 1 (third)" in text


def test_scan_shift_fails_without_log(tmp_path):
    status, _ = scan_shift(tmp_path, "stitched.v", "chains.txt")
    os.remove(str(tmp_path / "scan" / "simulation.log"))
    status, text = script("scan_shift.py", "judge", "--out", str(tmp_path / "scan"),
                          "--log", str(tmp_path / "scan" / "simulation.log"))
    assert status != 0


def test_scan_shift_refuses_unreadable_record(tmp_path):
    record = tmp_path / "chains.txt"
    record.write_text("0 0 first\n0 one second\n")
    status, text = script("scan_shift.py", "bench", "--level", "partition", "--top", "scan_case",
                          "--netlist", case("scan_shift", "stitched.v"), "--chains", str(record),
                          "--cell-models", str(tmp_path), "--clock", "clk_core", "--out", str(tmp_path / "out"))
    assert status != 0 and "unreadable line" in text


# ===========================================================================
# Four-state reset
# ===========================================================================


def xstate(tmp_path, module):
    out = str(tmp_path / "xstate")
    source = case("xstate_reset", module + ".sv")
    status, text = script("xstate_reset.py", "bench", "--top", module, "--top-file", source, "--files", source,
                          "--clock", "clk_core=1.219", "--reset", "rst_core_n", "--out", out)
    assert status == 0, text
    with open(os.path.join(out, "simulation.log"), "w") as log:
        subprocess.run(tool("CHECKS_RTL_SIMULATOR") + ["-f", "files.f", "--top", "xstate_reset_tb"],
                       cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    return script("xstate_reset.py", "judge", "--log", os.path.join(out, "simulation.log"))


def test_xstate_passes_reset_valid(tmp_path):
    status, text = xstate(tmp_path, "reset_valid")
    assert status == 0, text


def test_xstate_finds_unreset_valid(tmp_path):
    status, text = xstate(tmp_path, "unreset_valid")
    assert status == 1
    assert "out_valid unknown in 256 cycles after reset" in text


def test_xstate_fails_without_log(tmp_path):
    status, text = script("xstate_reset.py", "judge", "--log", str(tmp_path / "none.log"))
    assert status == 1 and "no simulation log" in text


# ===========================================================================
# SLVT share, utilization, outline, channels
# ===========================================================================


def test_slvt_share_within_cap():
    status, text = script("slvt_share.py", "--def", "case=" + case("slvt_share", "within_cap.def"))
    assert status == 0, text


def test_slvt_share_over_cap():
    status, text = script("slvt_share.py", "--def", "case=" + case("slvt_share", "over_cap.def"))
    assert status == 1
    assert "3 of     10 instances SLVT (30.0%)" in text


def test_slvt_share_fails_without_layout(tmp_path):
    status, text = script("slvt_share.py", "--def", "case=" + str(tmp_path / "none.def"))
    assert status == 1


def utilization(layout, netlist):
    return script("utilization.py", "--def", case("utilization", layout), "--netlist", case("utilization", netlist),
                  "--lef", case("utilization", "case.lef"))


def test_utilization_at_target():
    status, text = utilization("three_by_two.def", "at_target.v")
    assert status == 0, text


def test_utilization_light_start():
    status, text = utilization("three_by_two.def", "light.v")
    assert status == 1
    assert "start    FAIL  47.0%" in text


def test_utilization_wrong_outline():
    status, text = utilization("two_by_one.def", "at_target.v")
    assert status == 1
    assert "outline  FAIL" in text


def channels(layout):
    return script("channels.py", "--def", case("channels", layout), "--block-lef", case("channels", "block.lef"),
                  "--block", "case_block")


def test_channels_narrow():
    status, text = channels("narrow.def")
    assert status == 0, text


def test_channels_wide_gap():
    status, text = channels("wide_gap.def")
    assert status == 1
    assert "u_engine_0 to u_engine_1               14.00 um  FAIL" in text


# ===========================================================================
# Layer RC correlation
# ===========================================================================


def write_extraction(folder):
    """A routed layout of 150 nets and an extraction that follows the case's
    layer RC exactly, with 10 ohms and 0.01 fF a via."""
    values = {}
    with open(case("rc_correlation", "layer_rc.tcl")) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"]:
                values[words[2]] = (float(words[4]) * 1000.0, float(words[6]))
    generator = random.Random(7)
    nets = []
    defs = ["VERSION 5.8 ;", "DESIGN rc_case ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 500000 ) ;",
            "", "NETS 150 ;"]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rc_case"', "*DIVIDER /", "*DELIMITER :", "*T_UNIT 1 NS",
            "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for index in range(150):
        name = "net_%d" % index
        x, y = 1000, 1000 + 2000 * index
        lines = ["- %s ( driver_%d Y ) ( load_%d A )" % (name, index, index)]
        capacitance = resistance = 0.0
        keyword = "+ ROUTED"
        for layer in ("M2", "M3", "M4", "M5"):
            length = generator.randint(0, 80) * 1000
            if length == 0:
                continue
            horizontal = layer in ("M2", "M4")
            end = (x + length, y) if horizontal else (x, y + length)
            via = "" if layer == "M5" else " VIA%d%d" % (int(layer[1]), int(layer[1]) + 1)
            lines.append("  %s %s ( %d %d ) ( %s %s )%s" % (
                keyword, layer, x, y, end[0] if horizontal else "*", "*" if horizontal else end[1], via))
            keyword = "NEW"
            capacitance += values[layer][1] * length / 1000 + (0.01 if via else 0.0)
            resistance += values[layer][0] * length / 1000 + (10.0 if via else 0.0)
            x, y = end
        if keyword == "+ ROUTED":
            continue
        defs += lines + ["  ;"]
        spef += ["*D_NET %s %.6f" % (name, capacitance / 1000), "*RES", "1 %s:1 %s:2 %.4f" % (name, name, resistance),
                 "*END", ""]
        nets.append(name)
    defs[5] = "NETS %d ;" % len(nets)
    defs += ["END NETS", "", "END DESIGN", ""]
    (folder / "routed.def").write_text("\n".join(defs))
    (folder / "extracted.spef").write_text("\n".join(spef))


def rc_correlation(tmp_path, layer_rc):
    write_extraction(tmp_path)
    return script("rc_correlation.py", "--def", str(tmp_path / "routed.def"), "--lef", case("rc_correlation", "tech.lef"),
                  "--layer-rc", case("rc_correlation", layer_rc), "--setup", case("rc_correlation", "setup.json"),
                  "--spef", str(tmp_path / "extracted.spef"))


def test_rc_correlation_matching_layers(tmp_path):
    status, text = rc_correlation(tmp_path, "layer_rc.tcl")
    assert status == 0, text


def test_rc_correlation_finds_m3_capacitance(tmp_path):
    status, text = rc_correlation(tmp_path, "layer_rc_m3_over.tcl")
    assert status == 1
    assert "M3  C" in text and "+7.2%  FAIL" in text
    assert text.count("FAIL") == 2


def test_rc_correlation_length_factor_and_scales(tmp_path):
    write_extraction(tmp_path)
    status, text = script("rc_correlation.py", "--def", str(tmp_path / "routed.def"), "--lef", case("rc_correlation", "tech.lef"),
                          "--layer-rc", case("rc_correlation", "layer_rc_scaled.tcl"),
                          "--setup", case("rc_correlation", "setup_scaled.json"), "--spef", str(tmp_path / "extracted.spef"))
    assert status == 0, text
    assert "length factor 1.250" in text
    assert "scale 0.800 fits" in text and "scale 0.500 fits" in text
    assert "V2  R set-up    10.00 OpenRCX    10.00" in text


def test_rc_correlation_finds_missing_length_factor(tmp_path):
    write_extraction(tmp_path)
    status, text = script("rc_correlation.py", "--def", str(tmp_path / "routed.def"), "--lef", case("rc_correlation", "tech.lef"),
                          "--layer-rc", case("rc_correlation", "layer_rc_scaled.tcl"),
                          "--setup", case("rc_correlation", "setup.json"), "--spef", str(tmp_path / "extracted.spef"))
    assert status == 1
    assert text.count("-20.0%  FAIL") == 4


def test_rc_correlation_fails_without_kit_via_resistance(tmp_path):
    write_extraction(tmp_path)
    status, text = script("rc_correlation.py", "--def", str(tmp_path / "routed.def"), "--lef", case("rc_correlation", "tech.lef"),
                          "--layer-rc", case("rc_correlation", "layer_rc.tcl"), "--setup", case("rc_correlation", "setup.json"),
                          "--rules", str(tmp_path / "none.rules"), "--out", str(tmp_path / "out"))
    assert status == 1 and "could not run" in text and "setRC.tcl" in text


def test_rc_correlation_fails_without_layout(tmp_path):
    status, text = script("rc_correlation.py", "--def", str(tmp_path / "none.def"), "--lef", case("rc_correlation", "tech.lef"),
                          "--layer-rc", case("rc_correlation", "layer_rc.tcl"), "--setup", case("rc_correlation", "setup.json"),
                          "--spef", str(tmp_path / "none.spef"))
    assert status == 1 and "could not run" in text


# ===========================================================================
# Flat timing, clock trees, stage slack
# ===========================================================================


def test_flat_timing_met():
    assert flat_timing.judge_result(case("flat_timing", "met.txt"))[1]


def test_flat_timing_hold_miss():
    values, met = flat_timing.judge_result(case("flat_timing", "hold_miss.txt"))
    assert not met and values["hold_wns"] == -4.6


def test_flat_timing_missing_parasitics():
    values, met = flat_timing.judge_result(case("flat_timing", "missing_parasitics.txt"))
    assert not met and values["unannotated"] == 212


def test_flat_timing_cut_short_result():
    with pytest.raises(signoff_data.Missing):
        flat_timing.judge_result(case("flat_timing", "cut_short.txt"))


def test_flat_timing_fails_without_signoff_runs(tmp_path):
    status, text = script("flat_timing.py", "run", "--engine-signoff", str(tmp_path / "engine"),
                          "--top-signoff", str(tmp_path / "top"), "--config", "signoff/fraser_rqd.toml",
                          "--setup", str(tmp_path / "setup.json"), "--kit-dir", str(tmp_path), "--engines", "u_engine_0",
                          "--out", str(tmp_path / "out"), "--tool", "false")
    assert status == 1 and "could not run" in text


def test_parasitics_of_one_rc_set(tmp_path):
    folder = tmp_path / "parasitics"
    folder.mkdir()
    (folder / "SS.spef").write_text("*SPEF same\n")
    (folder / "FF.spef").write_text("*SPEF same\n")
    assert signoff_data.parasitics(str(tmp_path), "TT").endswith(".spef")
    (folder / "FF.spef").write_text("*SPEF another extraction\n")
    with pytest.raises(signoff_data.Missing):
        signoff_data.parasitics(str(tmp_path), "TT")


def clock_pins(name):
    return clock_tree.summary(clock_tree.arrivals(case("clock_tree", name)))


def sram_offsets(name):
    path = case("clock_tree", name)
    return clock_tree.sram_offsets(clock_tree.arrivals(path), clock_tree.neighbours(path))


def test_clock_tree_sram_on_tree():
    flops, macros = clock_pins("sram_on_tree.txt")
    assert len(flops) == 8 and len(macros) == 2
    assert clock_tree.sram_spread(sram_offsets("sram_on_tree.txt"))[1]


def test_clock_tree_sram_late():
    worst, verdict = clock_tree.sram_spread(sram_offsets("sram_late.txt"))
    assert not verdict and worst == pytest.approx(45.0)


def test_clock_tree_sram_without_registers():
    with pytest.raises(signoff_data.Missing):
        sram_offsets("sram_alone.txt")


def test_clock_tree_balance():
    flops, _ = clock_pins("sram_on_tree.txt")
    assert clock_tree.balance(flops, [value + 25 for value in flops])[1]
    assert not clock_tree.balance(flops, [value + 35 for value in flops])[1]


def endpoints(name):
    return stage_slack.read_endpoints(case("stage_slack", name))


def test_grt_correlation_close():
    figures = stage_slack.compare_endpoints(endpoints("grt.max"), endpoints("signoff_close.max"))
    assert figures["pass"] and figures["mean_signed"] == pytest.approx(12.0)


def test_grt_correlation_far():
    figures = stage_slack.compare_endpoints(endpoints("grt.max"), endpoints("signoff_far.max"))
    assert not figures["pass"] and figures["mean_absolute"] == pytest.approx(41.0)


def test_estimate_length_totals(tmp_path):
    path = tmp_path / "unit.capacitance"
    path.write_text("\n".join(['*SPEF "IEEE 1481-1998"', "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
                               "*D_NET a 0.012", "*RES", "1 a:1 a:2 3.0", "*END", "",
                               "*D_NET b 0.0005", "*RES", "1 b:1 b:2 4.5", "*END", ""]))
    assert stage_slack.spef_total(str(path), 0) == pytest.approx(12.5)
    assert stage_slack.spef_total(str(path), 1) == pytest.approx(7.5)


def test_estimate_lengths_fail_without_routed_database(tmp_path):
    arguments = argparse.Namespace(results=str(tmp_path), kit_dir=str(tmp_path), setup=str(tmp_path / "setup.json"),
                                   signoff=None, out=str(tmp_path / "out"), tool="false")
    with pytest.raises(signoff_data.Missing):
        stage_slack.estimate_lengths(arguments)


def test_signoff_endpoint_slacks():
    slacks = stage_slack.signoff_endpoints(case("stage_slack", "signoff_run"))
    assert len(slacks) == 13
    assert slacks["u_unit.value_reg[0]$_DFFE_PP_/D"] == pytest.approx(-35.0)
    assert slacks["dout_valid"] == pytest.approx(21.0)
    figures = stage_slack.compare_endpoints(endpoints("grt.max"), slacks)
    assert figures["pass"]


def test_signoff_report_figures():
    assert stage_slack.signoff_figures(case("stage_slack", "signoff_run")) == pytest.approx([75.6, 13.1])
    with pytest.raises(signoff_data.Missing):
        stage_slack.signoff_figures(case("stage_slack"))


def test_stage_margin_loss():
    margin = {"setup": 20, "hold": 10}
    assert stage_slack.stage_verdict(15.0, 8.0, margin, 1)
    assert not stage_slack.stage_verdict(25.0, 8.0, margin, 1)
    assert not stage_slack.stage_verdict(15.0, 12.0, margin, 1)
    assert stage_slack.stage_verdict(15.0, 12.0, margin, 0)


def test_stage_record_last_line_wins():
    record = stage_slack.read_record(case("stage_slack", "record.txt"))
    assert record["cts"] == {"setup_wns": 43.0, "hold_wns": 14.1}
    assert record["grt"]["setup_wns"] == -67.0


def test_stage_record_unreadable():
    with pytest.raises(signoff_data.Missing):
        stage_slack.read_record(case("stage_slack", "cut_record.txt"))


def test_stage_slack_fails_without_signoff_run(tmp_path):
    status, text = script("stage_slack.py", "margins", "--level", "rqd_engine", "--results", str(tmp_path),
                          "--signoff", str(tmp_path / "none"), "--sdc", "constraints/rqd_engine_func.sdc",
                          "--setup", str(tmp_path / "setup.json"), "--layer-rc", str(tmp_path / "rc.tcl"),
                          "--kit-dir", str(tmp_path), "--out", str(tmp_path / "out"), "--tool", "false")
    assert status == 1 and "could not run" in text

