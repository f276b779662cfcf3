#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_tree.py   Clock insertion delay and skew at each level
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_data  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
TIMEOUT = 3600
CORNER = "SS"
CLOCK = "clk_core"

# The SRAMs stand on the register tree within the skew target. The
# partitions' registers are held within a tighter 20 ps of the top's own,
# since a metal-only change cannot rebalance the tree later.
SKEW_TARGET_PS = 30.0
BALANCE_TARGET_PS = 20.0
INSERTION_ESTIMATE_PS = (250.0, 300.0)

MACRO_PIN = re.compile(r"/clk$")


def arrivals(path):
    """Late arrival in ps at each register and macro clock pin of the clock."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and CLOCK in words[2].split(","):
                try:
                    pins[words[0]] = float(words[1])
                except ValueError:
                    continue
    if not pins:
        raise signoff_data.Missing("no clock arrival in %s" % path)
    return pins


def neighbours(path):
    """Mean late arrival in ps at the registers around each SRAM clock pin."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NEIGHBOURS"] and len(words) == 4:
                found[words[1]] = float(words[3])
    return found


def summary(pins):
    flops = [value for name, value in pins.items() if not MACRO_PIN.search(name)]
    macros = [value for name, value in pins.items() if MACRO_PIN.search(name)]
    if not flops:
        raise signoff_data.Missing("no register clock pin")
    return flops, macros


def describe(level, flops, macros):
    mean = sum(flops) / len(flops)
    every = flops + macros
    print("clock_tree: %-24s %6d registers at %6.1f to %6.1f ps, mean %6.1f ps; skew %5.1f ps%s" % (
        level, len(flops), min(flops), max(flops), mean, max(every) - min(every),
        "; %d macros at %.1f to %.1f ps" % (len(macros), min(macros), max(macros)) if macros else ""))
    return mean


def sram_offsets(pins, around):
    """Each SRAM clock pin's arrival less the mean of the registers that
    launch into it or capture from it."""
    offsets = {}
    for name, value in pins.items():
        if MACRO_PIN.search(name):
            if name not in around:
                raise signoff_data.Missing("no register around %s" % name)
            offsets[name] = value - around[name]
    return offsets


def sram_spread(offsets):
    worst = max((abs(value) for value in offsets.values()), default=0.0)
    return worst, worst <= SKEW_TARGET_PS


def balance(top_flops, engine_flops):
    """Offset of a partition's registers from the top's own, by mean arrival."""
    offset = sum(engine_flops) / len(engine_flops) - sum(top_flops) / len(top_flops)
    return offset, abs(offset) <= BALANCE_TARGET_PS


def run_session(args, name, environment):
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    pins = os.path.join(out, "clock_pins.txt")
    if os.path.exists(pins):
        os.remove(pins)
    environment.update({
        "FLAT_RESULT": os.path.join(out, "result.txt"),
        "FLAT_CLOCK_PINS": pins,
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": CORNER,
        "SIGNOFF_ROLE": signoff_data.CORNERS[CORNER][0],
    })
    problem = signoff_data.run_tool(args.tool, SCRIPT, os.path.join(out, "timing.log"), environment, TIMEOUT)
    if problem:
        raise signoff_data.Missing("the %s session ended badly (%s), see %s" % (name, problem, out))
    return arrivals(pins), neighbours(pins)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew per level")
    parser.add_argument("--engine-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--engine-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--setup", required=True, help="set-up record of the top, for the library list")
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--engines", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    failed = False
    notes = []

    # partition alone
    try:
        engine_netlist = signoff_data.final_netlist(args.engine_signoff)
        engine_spef = signoff_data.parasitics(args.engine_signoff, CORNER)
        libs = signoff_data.libraries(args.setup, args.kit_dir, CORNER, args.engine_signoff)
        pins, around = run_session(args, "rqd_engine", {
            "FLAT_LIBS": " ".join(libs), "FLAT_NETLISTS": engine_netlist, "FLAT_TOP": "rqd_engine",
            "FLAT_SPEF": engine_spef, "FLAT_BLOCK_SPEFS": "", "FLAT_SDC": os.path.abspath(args.engine_sdc)})
        flops, macros = summary(pins)
        mean = describe("rqd_engine", flops, macros)
        low, high = INSERTION_ESTIMATE_PS
        print("clock_tree: rqd_engine insertion delay %.1f ps against the estimate of %.0f to %.0f ps%s" % (
            mean, low, high, "" if low <= mean <= high else " (outside; the top is balanced to this figure)"))
        offsets = sram_offsets(pins, around)
        for name, offset in sorted(offsets.items()):
            print("clock_tree: rqd_engine %s %+.1f ps from the registers around it" % (name, offset))
        worst, verdict = sram_spread(offsets)
        failed |= not verdict
        notes.append("partition insertion %.1f ps, SRAMs within %.1f ps" % (mean, worst))
        print("clock_tree: rqd_engine SRAM clock pins within %.1f ps of the registers around them, target %.0f ps  %s" % (
            worst, SKEW_TARGET_PS, "PASS" if verdict else "FAIL"))
    except signoff_data.Missing as error:
        print("clock_tree: rqd_engine FAIL, could not run: %s" % error)
        notes.append("partition not run")
        failed = True

    # whole hierarchy
    try:
        top_netlist = signoff_data.final_netlist(args.top_signoff)
        top_spef = signoff_data.parasitics(args.top_signoff, CORNER)
        engine_spef = signoff_data.parasitics(args.engine_signoff, CORNER)
        libs = signoff_data.libraries(args.setup, args.kit_dir, CORNER, args.top_signoff)
        pins, _ = run_session(args, "flat", {
            "FLAT_LIBS": " ".join(libs), "FLAT_NETLISTS": "%s %s" % (signoff_data.final_netlist(args.engine_signoff),
                                                                    top_netlist),
            "FLAT_TOP": "fraser_rqd", "FLAT_SPEF": top_spef,
            "FLAT_BLOCK_SPEFS": " ".join("%s %s" % (engine, engine_spef) for engine in args.engines),
            "FLAT_SDC": os.path.abspath(args.top_sdc)})
        inside = {}
        for engine in args.engines:
            inside[engine] = {name: value for name, value in pins.items() if name.startswith(engine + "/")}
        top_pins = {name: value for name, value in pins.items()
                    if not any(name.startswith(engine + "/") for engine in args.engines)}
        top_flops, top_macros = summary(top_pins)
        describe("fraser_rqd own", top_flops, top_macros)
        for engine in args.engines:
            flops, macros = summary(inside[engine])
            describe("fraser_rqd %s" % engine, flops, macros)
            offset, verdict = balance(top_flops, flops)
            failed |= not verdict
            print("clock_tree: %s registers' mean %+.1f ps from the top's own, target %.0f ps  %s" % (
                engine, offset, BALANCE_TARGET_PS, "PASS" if verdict else "FAIL"))
            notes.append("%s %+.1f ps from the top" % (engine, offset))
    except signoff_data.Missing as error:
        print("clock_tree: fraser_rqd FAIL, could not run: %s" % error)
        notes.append("top not run")
        failed = True

    print("clock_tree: %s, %s  [%s, %s, corner %s, clock %s]" % (
        "FAIL" if failed else "PASS", "; ".join(notes), args.engine_signoff, args.top_signoff, CORNER, CLOCK))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
