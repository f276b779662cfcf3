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
import ir_top  # noqa: E402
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
    """A routed layout of 150 nets and its unmerged extraction with node
    coordinates, which follows the case's layer RC exactly. A segment's R is
    taken over its length plus one width and a via is 10 ohms. Of a segment's
    C, 70% is ground, half on each node, and 30% couples to another net on
    its far node."""
    values = {}
    with open(case("rc_correlation", "layer_rc.tcl")) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"]:
                values[words[2]] = (float(words[4]) * 1000.0, float(words[6]))
    widths = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024}
    generator = random.Random(7)
    nets = []
    defs = ["VERSION 5.8 ;", "DESIGN rc_case ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 500000 ) ;",
            "", "NETS 150 ;"]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rc_case"', "*DIVIDER /", "*DELIMITER :", "*T_UNIT 1 NS",
            "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for index in range(150):
        name = "net_%d" % index
        x, y = 1000, 1000 + 2000 * index
        pieces = []
        for layer in ("M2", "M3", "M4", "M5"):
            length = generator.randint(0, 80) * 1000
            if length:
                horizontal = layer in ("M2", "M4")
                end = (x + length, y) if horizontal else (x, y + length)
                pieces.append((layer, (x, y), end, horizontal))
                x, y = end
        if not pieces:
            continue

        # layout
        lines = ["- %s ( driver_%d Y ) ( load_%d A )" % (name, index, index)]
        for number, (layer, start, end, horizontal) in enumerate(pieces):
            via = " VIA%d%d" % (int(layer[1]), int(layer[1]) + 1) if number < len(pieces) - 1 else ""
            lines.append("  %s %s ( %d %d ) ( %s %s )%s" % (
                "NEW" if number else "+ ROUTED", layer, start[0], start[1], end[0] if horizontal else "*",
                "*" if horizontal else end[1], via))
        defs += lines + ["  ;"]

        # extraction: the first and last segments end on the pins
        driver, load = "driver_%d:Y" % index, "load_%d:A" % index
        connections = ["*I %s O *C %.3f %.3f" % (driver, pieces[0][1][0] / 1000, pieces[0][1][1] / 1000),
                       "*I %s I *C %.3f %.3f" % (load, pieces[-1][2][0] / 1000, pieces[-1][2][1] / 1000)]
        caps, resistors = [], []
        total = 0.0
        previous = driver
        for number, (layer, start, end, _) in enumerate(pieces):
            first = previous
            if number:
                first = "%s:%d" % (name, 2 * number)
                connections.append("*N %s *C %.3f %.3f" % (first, start[0] / 1000, start[1] / 1000))
                resistors.append((previous, first, 10.0))
            last = load
            if number < len(pieces) - 1:
                last = "%s:%d" % (name, 2 * number + 1)
                connections.append("*N %s *C %.3f %.3f" % (last, end[0] / 1000, end[1] / 1000))
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / 1000
            capacitance = values[layer][1] * length
            total += capacitance
            caps += ["%s %.6e" % (first, 0.35e-3 * capacitance), "%s %.6e" % (last, 0.35e-3 * capacitance),
                     "%s other:%d %.6e" % (last, index, 0.3e-3 * capacitance)]
            resistors.append((first, last, values[layer][0] * (length + widths[layer])))
            previous = last
        spef += ["*D_NET %s %.6e" % (name, total / 1000), "*CONN"] + connections + ["*CAP"]
        spef += ["%d %s" % (number + 1, line) for number, line in enumerate(caps)] + ["*RES"]
        spef += ["%d %s %s %.4f" % (number + 1, start, end, ohms) for number, (start, end, ohms) in enumerate(resistors)]
        spef += ["*END", ""]
        nets.append(name)
    defs[5] = "NETS %d ;" % len(nets)
    defs += ["END NETS", "", "END DESIGN", ""]
    (folder / "routed.def").write_text("\n".join(defs))
    (folder / "extracted.spef").write_text("\n".join(spef))


def rc_correlation(tmp_path, layer_rc="layer_rc.tcl", setup="setup.json", *options):
    return script("rc_correlation.py", "--def", str(tmp_path / "routed.def"), "--lef", case("rc_correlation", "tech.lef"),
                  "--layer-rc", case("rc_correlation", layer_rc), "--setup", case("rc_correlation", setup),
                  "--spef", str(tmp_path / "extracted.spef"), *options)


def test_rc_correlation_matching_layers(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path)
    assert status == 0, text
    assert "not placed net by net  PASS" in text
    assert "M3  length     5790.0 um in     147 segments, DEF     5790.0 um" in text


def test_rc_correlation_finds_m3_capacitance(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path, "layer_rc_m3_over.tcl")
    assert status == 1
    assert "M3  C" in text and "+7.2%  FAIL" in text
    assert text.count("FAIL") == 2


def test_rc_correlation_finds_m4_capacitance(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path, "layer_rc_m4_under.tcl")
    assert status == 1
    assert "M4  C" in text and "-20.0%  FAIL" in text
    assert text.count("FAIL") == 2


def test_rc_correlation_judges_given_layers(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path, "layer_rc_m4_under.tcl", "setup.json", "--layers", "M2", "M3")
    assert status == 0, text
    assert "M4  not judged" in text and "M4  C" not in text


def test_rc_correlation_length_factor_and_scales(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path, "layer_rc_scaled.tcl", "setup_scaled.json")
    assert status == 0, text
    assert "length factor 1.250" in text
    assert "scale 0.800 fits" in text and "scale 0.500 fits" in text
    assert "V2  R set-up    10.00 OpenRCX    11.01" in text


def test_rc_correlation_finds_missing_length_factor(tmp_path):
    write_extraction(tmp_path)
    status, text = rc_correlation(tmp_path, "layer_rc_scaled.tcl")
    assert status == 1
    assert text.count("-20.0%  FAIL") == 4


def test_rc_correlation_finds_unreconciled_capacitance(tmp_path):
    write_extraction(tmp_path)
    spef = tmp_path / "extracted.spef"
    lines = []
    for line in spef.read_text().split("\n"):
        if line.startswith("*D_NET"):
            words = line.split()
            line = "%s %s %.6e" % (words[0], words[1], float(words[2]) * 1.01)
        lines.append(line)
    spef.write_text("\n".join(lines))
    status, text = rc_correlation(tmp_path)
    assert status == 1
    assert "not placed net by net  FAIL" in text


def test_rc_correlation_fails_on_truncated_extraction(tmp_path):
    write_extraction(tmp_path)
    spef = tmp_path / "extracted.spef"
    text = spef.read_text()
    spef.write_text(text[:text.rindex("*RES")])
    status, text = rc_correlation(tmp_path)
    assert status == 1 and "cut short" in text


def test_rc_correlation_fails_on_merged_extraction(tmp_path):
    write_extraction(tmp_path)
    spef = tmp_path / "extracted.spef"
    spef.write_text("\n".join(line.split(" *C ")[0] for line in spef.read_text().split("\n")))
    status, text = rc_correlation(tmp_path)
    assert status == 1 and "no node coordinates" in text


def test_rc_correlation_fails_on_layout_without_nets(tmp_path):
    write_extraction(tmp_path)
    layout = tmp_path / "routed.def"
    text = layout.read_text()
    layout.write_text(text[:text.index("NETS")] + "END DESIGN\n")
    status, text = rc_correlation(tmp_path)
    assert status == 1 and "no NETS section" in text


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
    assert clock_tree.balance(flops, [value + 18 for value in flops])[1]
    assert not clock_tree.balance(flops, [value + 22 for value in flops])[1]
    assert not clock_tree.balance(flops, [value - 22 for value in flops])[1]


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


# ---------------------------------------------------------------------------
# Drop of the top's grid
# ---------------------------------------------------------------------------

def write_voltages(path, rows):
    path.write_text("Instance,Terminal,Layer,X location,Y location,Voltage\n" +
                    "".join("%s,VDD,M1,%.1f,%.1f,%.6f\n" % row for row in rows))
    return str(path)


def test_ir_top_kit_ohms():
    kit = os.environ.get("CHECKS_KIT_DIR", "/opt/orfs/flow/platforms/asap7")
    ohms = ir_top.kit_ohms(os.path.join(kit, "setRC.tcl"),
                           os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"))
    assert abs(ohms["M1"] - 1.268) < 0.001 and abs(ohms["M5"] - 0.463) < 0.001
    assert ohms["M9"] == ohms["M7"] and ohms["V1"] == pytest.approx(17.2)


def test_ir_top_worst_drop(tmp_path):
    path = write_voltages(tmp_path / "VDD.voltage.csv", [("a", 1.0, 2.0, 0.6990), ("u_engine_0", 5.0, 6.0, 0.6900)])
    (drop, place), partitions = ir_top.worst(path, 0.7, False, {"u_engine_0"})
    assert drop == pytest.approx(0.01) and place[0] == "u_engine_0" and "u_engine_0" in partitions


def test_ir_top_empty_voltages(tmp_path):
    with pytest.raises(ValueError):
        ir_top.worst(write_voltages(tmp_path / "VDD.voltage.csv", []), 0.7, False, set())


def test_ir_top_power_without_partition(tmp_path):
    listing = tmp_path / "instances.tsv"
    listing.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nx\tINVx1\t0\t0\t0\t1e-6\n")
    with pytest.raises(ValueError):
        ir_top.instance_power(str(listing), "rqd_engine", 0.07)


def test_ir_top_fails_on_a_drop_over_the_limit(tmp_path):
    # a layout tool that writes a drop of 2% at a partition and ends well
    fake = tmp_path / "fake_tool.sh"
    fake.write_text("#!/bin/sh\n"
                    "printf 'Instance,Terminal,Layer,X location,Y location,Voltage\\nu_engine_0,VDD,M1,1,1,0.686\\n' > $IR_VOLTAGE_FILE\n"
                    "echo 'done 1' > $IR_RESULT\n")
    fake.chmod(0o755)
    listing = tmp_path / "instances.tsv"
    listing.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_engine_0\trqd_engine\t0\t0\t0\t0\n")
    report = tmp_path / "report.json"
    report.write_text('{"figures": {"power_mw": 73.2}}')
    sources = tmp_path / "power.toml"
    sources.write_text('[power]\nsources.VDD = [["M9", 1.0, 1.0]]\n')
    kit = os.environ.get("CHECKS_KIT_DIR", "/opt/orfs/flow/platforms/asap7")
    arguments = ["--def", str(report), "--lef", os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"),
                 "--power", str(listing), "--partition-report", str(report), "--sources", str(sources),
                 "--limits", "signoff/fraser_rqd.limits.toml", "--set-rc", os.path.join(kit, "setRC.tcl"),
                 "--nets", "VDD", "--out", str(tmp_path / "out"), "--tool", str(fake)]
    status, text = script("ir_top.py", *arguments)
    assert status == 1 and "VDD FAIL" in text and "2.000%" in text


def test_ir_top_fails_without_inputs(tmp_path):
    status, text = script("ir_top.py", "--def", str(tmp_path / "none.def"), "--lef", str(tmp_path / "none.lef"),
                          "--power", "x", "--partition-report", "x", "--sources", "x", "--limits", "x", "--set-rc", "x",
                          "--out", str(tmp_path / "out"), "--tool", "false")
    assert status == 1 and "could not run" in text


# ===========================================================================
# Clock-net correction of the global-route estimate
# ===========================================================================

SMALL_SPEF = "\n".join([
    '*SPEF "ieee 1481-1999"', '*DESIGN "unit"', "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
    "*NAME_MAP", "*1 clk_trunk", "*2 clk_leaf", "*3 data", "",
    "*D_NET *1 0.010", "*CONN", "*I *4:Y O", "*CAP", "1 *4:Y 0.004", "2 *1:1 0.006", "*RES", "1 *4:Y *1:1 20.0", "*END", "",
    "*D_NET *2 0.020", "*CONN", "*I *5:Y O", "*CAP", "1 *5:Y 0.020", "*RES", "1 *5:Y *2:1 10.0", "*END", "",
    "*D_NET *3 0.030", "*CONN", "*I *6:Y O", "*CAP", "1 *6:Y 0.030", "*RES", "1 *6:Y *3:1 5.0", "*END", ""])

FLOW_SCRIPTS = os.path.join(ROOT, "flow", "scripts")


def clock_estimate(tmp_path, spef, nets, ndr="0.5", other="0.8"):
    (tmp_path / "estimate.spef").write_text(spef)
    (tmp_path / "nets.txt").write_text(nets)
    out = tmp_path / "clock.spef"
    result = subprocess.run([sys.executable, os.path.join(FLOW_SCRIPTS, "clock_estimate.py"),
                             "--spef", str(tmp_path / "estimate.spef"), "--nets", str(tmp_path / "nets.txt"),
                             "--ndr", ndr, "--other", other, "--out", str(out)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, out


def test_clock_estimate_scales_clock_nets_only(tmp_path):
    status, text, out = clock_estimate(tmp_path, SMALL_SPEF, "clk_trunk ndr\nclk_leaf other\n")
    assert status == 0, text
    totals = stage_slack.spef_total(str(out), 0)
    # clock nets only, each total scaled: 0.010 x 0.5 + 0.020 x 0.8 pF
    assert totals == pytest.approx(21.0)
    written = out.read_text()
    assert "*D_NET *3" not in written and "20.0" in written
    assert "2 *1:1 0.003" in written and "1 *5:Y 0.016" in written


def test_clock_estimate_fails_on_missing_net(tmp_path):
    status, text, _ = clock_estimate(tmp_path, SMALL_SPEF, "clk_trunk ndr\nclk_gone other\n")
    assert status != 0 and "not in" in text


def test_clock_estimate_fails_on_unparsed_line(tmp_path):
    status, text, _ = clock_estimate(tmp_path, SMALL_SPEF.replace("2 *1:1 0.006", "2 *1:1"),
                                     "clk_trunk ndr\n")
    assert status != 0 and "unparsed" in text


def test_clock_estimate_refuses_wild_factor(tmp_path):
    status, text, _ = clock_estimate(tmp_path, SMALL_SPEF, "clk_trunk ndr\n", ndr="0.1")
    assert status != 0 and "outside" in text


def test_clock_rc_fit_factors(tmp_path):
    (tmp_path / "estimate.spef").write_text(SMALL_SPEF)
    (tmp_path / "extracted.spef").write_text(
        SMALL_SPEF.replace("*D_NET *1 0.010", "*D_NET *1 0.008").replace("*D_NET *2 0.020", "*D_NET *2 0.017"))
    (tmp_path / "nets.txt").write_text("clk_trunk ndr\nclk_leaf other\n")
    out = tmp_path / "fit.json"
    status, text = script("clock_rc_fit.py", "--estimate", str(tmp_path / "estimate.spef"),
                          "--extracted", str(tmp_path / "extracted.spef"), "--nets", str(tmp_path / "nets.txt"),
                          "--out", str(out))
    assert status == 0, text
    import json
    fit = json.loads(out.read_text())
    assert fit["ndr"]["factor"] == pytest.approx(0.8)
    assert fit["other"]["factor"] == pytest.approx(0.85)
    assert fit["signal"]["factor"] == pytest.approx(1.0)


def test_clock_rc_fit_fails_without_clock_nets(tmp_path):
    (tmp_path / "estimate.spef").write_text(SMALL_SPEF)
    (tmp_path / "nets.txt").write_text("clk_trunk ndr\n")
    status, text = script("clock_rc_fit.py", "--estimate", str(tmp_path / "estimate.spef"),
                          "--extracted", str(tmp_path / "estimate.spef"), "--nets", str(tmp_path / "nets.txt"),
                          "--out", str(tmp_path / "fit.json"))
    assert status != 0 and "no other net" in text


# ===========================================================================
# Spare cell modules
# ===========================================================================

SPARES_LIST = """\
# kind    master                 count  clock
NAND2     NAND2x1_ASAP7_75t_R    2      -
INV       INVx1_ASAP7_75t_R      1      -
SCAN_FF   SDFHx1_ASAP7_75t_R     1      clk_core
TIE       TIELOx1_ASAP7_75t_R    2      -
"""

SPARES_MASTERS = {
    "NAND2x1_ASAP7_75t_R": ("CORE", ["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_R": ("CORE", ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": ("CORE", ["A"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": ("CORE", ["CLK", "D", "SE", "SI"], ["QN"]),
    "DFFHQNx1_ASAP7_75t_R": ("CORE", ["CLK", "D"], ["QN"]),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", [], ["L"]),
    "FILLER_ASAP7_75t_R": ("CORE SPACER", [], []),
    "DECAPx1_ASAP7_75t_R": ("CORE SPACER", [], []),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", [], []),
    "ram_case": ("BLOCK", ["clk"], []),
}

# Every standard cell of the case is 0.54 by 0.27 um, so the six cells of a
# module stacked from (x, y) have their mean centre at (x + 0.27, y + 0.81).
SPARES_MODULES = {0: (20.0, 20.0), 1: (120.0, 60.0)}
SPARES_REGISTERS = {"u_core.count_reg": (40.0, 20.0), "u_core.state_reg": (110.0, 70.0)}


def spares_lef():
    lines = ["VERSION 5.8 ;"]
    for master, (kind, inputs, outputs) in SPARES_MASTERS.items():
        size = "10 BY 10" if kind == "BLOCK" else "0.54 BY 0.27"
        lines += ["MACRO %s" % master, "  CLASS %s ;" % kind, "  SIZE %s ;" % size]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            use = "    USE CLOCK ;" if pin in ("CLK", "clk") else "    USE SIGNAL ;"
            lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, use, "  END %s" % pin]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += ["  PIN %s" % pin, "    DIRECTION INOUT ;", "    USE %s ;" % use, "  END %s" % pin]
        lines.append("END %s" % master)
    return "\n".join(lines + ["END LIBRARY", ""])


def spares_case(tmp_path, logic=585, drop=(), masters=None, loads=None, registers=None):
    """A level with two spare modules, its registers and unconnected logic."""
    components = []
    nets = {"clk_core": [("PIN", "clk_core"), ("clkbuf_0", "A")],
            "clknet_0": [("clkbuf_0", "Y"), ("ram_0", "clk")]}

    # spare modules
    for module, (x, y) in SPARES_MODULES.items():
        prefix = "spare_m%03d_" % module
        names = ["NAND2_0", "NAND2_1", "INV_0", "SCAN_FF_0", "TIE_0", "TIE_1"]
        kinds = {"NAND2": "NAND2x1_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R", "SCAN_FF": "SDFHx1_ASAP7_75t_R",
                 "TIE": "TIELOx1_ASAP7_75t_R"}
        for row, name in enumerate(names):
            if prefix + name not in drop:
                master = (masters or {}).get(prefix + name, kinds[name.rsplit("_", 1)[0]])
                components.append((prefix + name, master, x, y + 0.27 * row))
        ties = [[(prefix + "TIE_0", "L")] + [(prefix + cell, pin) for cell in ("NAND2_0", "NAND2_1") for pin in "AB"],
                [(prefix + "TIE_1", "L"), (prefix + "INV_0", "A")] + [(prefix + "SCAN_FF_0", pin) for pin in ("D", "SE", "SI")]]
        for number, pairs in enumerate(ties):
            nets["tie_m%03d_%d" % (module, number)] = [pair for pair in pairs if pair[0] not in drop]
        if prefix + "SCAN_FF_0" not in drop:
            nets["clknet_0"].append((prefix + "SCAN_FF_0", "CLK"))

    # registers, clock buffer, macro and logic
    for name, place in (registers or SPARES_REGISTERS).items():
        components.append((name, "DFFHQNx1_ASAP7_75t_R", place[0], place[1]))
        clock = place[2] if len(place) > 2 else "clknet_0"
        nets[clock] = nets.get(clock, []) + [(name, "CLK")]
    components.append(("clkbuf_0", "BUFx2_ASAP7_75t_R", 100.0, 40.0))
    components.append(("ram_0", "ram_case", 150.0, 80.0))
    for index in range(logic):
        components.append(("u_logic_%d" % index, "BUFx2_ASAP7_75t_R", 60.0 + (index % 40) * 1.08,
                           2.0 + (index // 40) * 0.27))
    for index, master in enumerate(["FILLER_ASAP7_75t_R"] * 3 + ["DECAPx1_ASAP7_75t_R"] * 2 +
                                   ["TAPCELL_ASAP7_75t_R"] * 2):
        components.append(("phys_%d" % index, master, 5.0, 5.0 + 0.27 * index))
    for net, pairs in (loads or {}).items():
        nets[net] = nets.get(net, []) + pairs

    # layout text, three connections to a line
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    for name, master, x, y in components:
        lines.append("    - %s %s + SOURCE DIST + PLACED ( %d %d ) N ;" % (name, master, round(x * 1000), round(y * 1000)))
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER M5 ( -60 0 ) ( 60 120 )", "        + PLACED ( 0 50000 ) N ;",
              "END PINS", "NETS %d ;" % len(nets)]
    for net, pairs in nets.items():
        text = ["( %s %s )" % pair for pair in pairs]
        lines.append("    - %s %s" % (net, " ".join(text[:3])))
        for start in range(3, len(text), 3):
            lines.append("      %s" % " ".join(text[start:start + 3]))
        lines.append("      + USE %s ;" % ("CLOCK" if net.startswith("clk") else "SIGNAL"))
    lines += ["END NETS", "END DESIGN", ""]

    (tmp_path / "case.def").write_text("\n".join(lines))
    (tmp_path / "cells.lef").write_text(spares_lef())
    (tmp_path / "spares.txt").write_text(SPARES_LIST)
    return script("check_spares.py", "--def", str(tmp_path / "case.def"), "--lef", str(tmp_path / "cells.lef"),
                  "--spares", str(tmp_path / "spares.txt"), "--json", str(tmp_path / "spares.json"))


def test_spares_pass(tmp_path):
    import json
    status, text = spares_case(tmp_path)
    assert status == 0, text
    assert "12 spare cells of 600 placed standard cells (2.00%)" in text
    assert "but 1 macros and partitions, 3 fillers, 2 decaps and 2 tap cells" in text
    figures = json.loads((tmp_path / "spares.json").read_text())
    assert figures["verdict"] == "PASS" and figures["modules"] == 2
    assert figures["kinds"]["NAND2"]["found"] == 4
    assert figures["clocks"]["clk_core"]["largest_um"] == pytest.approx(20.675)
    assert figures["clocks"]["clk_core"]["worst_register"] == "u_core.count_reg"


def test_spares_module_missing_a_kind(tmp_path):
    status, text = spares_case(tmp_path, drop=("spare_m001_INV_0",))
    assert status == 1
    assert "m001 holds 0 of 1 INV" in text


def test_spares_register_far_from_every_module(tmp_path):
    registers = dict(SPARES_REGISTERS)
    registers["u_core.far_reg"] = (80.0, 20.675)
    status, text = spares_case(tmp_path, registers=registers)
    assert status == 1
    assert "largest 60.0 um" in text and "worst u_core.far_reg" in text
    assert "1 clk_core registers beyond 50 um" in text


def test_spares_wrong_master(tmp_path):
    status, text = spares_case(tmp_path, masters={"spare_m000_INV_0": "BUFx2_ASAP7_75t_R"})
    assert status == 1
    assert "spare_m000_INV_0 is BUFx2_ASAP7_75t_R, not INVx1_ASAP7_75t_R" in text


def test_spares_tie_with_outside_load(tmp_path):
    status, text = spares_case(tmp_path, loads={"tie_m000_1": [("u_logic_0", "A")]})
    assert status == 1
    assert "on tie_m000_1 with a load outside m000 (u_logic_0/A)" in text


def test_spares_share_under_limit(tmp_path):
    status, text = spares_case(tmp_path, logic=1500)
    assert status == 1
    assert "count     FAIL  12 spare cells of 1515 placed standard cells (0.79%)" in text


def test_spares_register_off_the_clock_tree(tmp_path):
    registers = dict(SPARES_REGISTERS)
    registers["u_core.loose_reg"] = (42.0, 20.0, "loose_clock")
    status, text = spares_case(tmp_path, registers=registers, loads={"loose_clock": [("u_logic_0", "Y")]})
    assert status == 1
    assert "registers that trace to no port: u_core.loose_reg: u_logic_0/A is unconnected" in text


def test_spares_flop_kind_needed_near_registers(tmp_path):
    status, text = spares_case(tmp_path, drop=("spare_m001_SCAN_FF_0",))
    assert status == 1
    assert "m001 lacks SCAN_FF with clk_core registers within 50 um" in text


def test_spares_flop_kind_left_out_far_from_registers(tmp_path):
    status, text = spares_case(tmp_path, drop=("spare_m001_SCAN_FF_0",),
                               registers={"u_core.count_reg": (40.0, 20.0)})
    assert status == 0, text
    assert "SCAN_FF          SDFHx1_ASAP7_75t_R        1 a module,     1 found in   1 modules" in text


def test_spares_output_connected(tmp_path):
    status, text = spares_case(tmp_path, loads={"spare_used": [("spare_m000_NAND2_0", "Y"), ("u_logic_1", "A")]})
    assert status == 1
    assert "spare_m000_NAND2_0/Y is connected (spare_used)" in text


# ===========================================================================
# Reset synchronizers' outputs
# ===========================================================================


def reset_crossings(*allowed):
    return script("check_reset_crossings.py", "--netlist", case("reset_crossings", "netlist.v"), "--top", "top",
                  "--lib", case("reset_crossings", "cells.lib"),
                  "--rule", "u_sync.reset_stage2=" + ",".join(allowed))


def test_reset_crossings_listed_uses():
    status, text = reset_crossings("u_status_sync.stage1", "u_logic.phase")
    assert status == 0, text
    assert "asynchronous reset" in text and "reset_crossings: PASS" in text


def test_reset_crossings_finds_state_register():
    status, text = reset_crossings("u_status_sync.stage1")
    assert status == 1, text
    assert "FINDING" in text and "u_logic.phase/D" in text


def test_reset_crossings_fails_on_unknown_cell(tmp_path):
    netlist = tmp_path / "netlist.v"
    with open(case("reset_crossings", "netlist.v")) as handle:
        netlist.write_text(handle.read().replace("AND2 ", "NAND2 "))
    status, text = script("check_reset_crossings.py", "--netlist", str(netlist), "--top", "top",
                          "--lib", case("reset_crossings", "cells.lib"), "--rule", "u_sync.reset_stage2=*")
    assert status == 1 and "in no Liberty file" in text, text
