#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_slack.py   Flow stage slack against the sign-off layout's
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rc_correlation  # noqa: E402
import signoff_data  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_timing.tcl")
LENGTH_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grt_length.tcl")
TECH_LEF = os.path.join("lef", "asap7_tech_1x_201209.lef")
TIMEOUT = 3600

# Stage, database, parasitics and whether the clock tree is built. Each
# stage is timed as the flow saw it: after detailed routing, the layout
# tool's own extraction. The floorplan has no cell locations, so it is timed
# on a trial placement of its cells between the placed macros.
STAGES = [
    ("floorplan", "2_floorplan.odb", "trial_placement", 0),
    ("place", "3_place.odb", "placement", 0),
    ("cts", "4_cts.odb", "placement", 1),
    ("grt", "5_1_grt.odb", "global_routing", 1),
    ("route", "5_route.odb", "extraction", 1),
]

# A functional ECO on the routed layout is timed as routing is, and keeps
# the routing stage's margin.
ECO_STAGE = ("eco", "5_route.odb", "extraction", 1)

WORST_ENDPOINTS = 1000
GRT_MEAN_LIMIT_PS = 30.0
MISSING_SHARE_MAX = 0.01

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------


def read_endpoints(path):
    """Slack in ps of each endpoint in a report_checks -format end listing."""
    slacks = {}
    if not os.path.exists(path):
        raise signoff_data.Missing("no endpoint listing %s" % path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+(?:\([^)]*\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        raise signoff_data.Missing("no endpoint in %s" % path)
    return slacks


def signoff_endpoints(signoff_dir):
    """Setup slack in ps of each endpoint, output ports included, as the
    sign-off run's own timing of the functional mode at the slow corner
    lists it."""
    path = signoff_data.need(os.path.join(signoff_dir, "timing", "func", "SS", "sta.tsv"), "sign-off endpoint slacks")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup") and len(fields) >= 6:
                slack = 1000 * float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise signoff_data.Missing("no setup slack in %s" % path)
    return slacks


def session(args, name, corner, source, parasitics, tree):
    """Runs one timing session; gives WNS figures and endpoint slacks."""
    out = os.path.join(args.out, "%s_%s" % (name, corner))
    os.makedirs(out, exist_ok=True)
    result = os.path.join(out, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    libs = signoff_data.libraries(args.setup, args.kit_dir, corner, args.signoff)
    libs += [path for role, path in (item.split("=") for item in args.extra_lib)
             if role == signoff_data.CORNERS[corner][0]]
    environment = {
        "STAGE_LIBS": " ".join(libs),
        "STAGE_SDC": " ".join(os.path.abspath(sdc) for sdc in args.sdc),
        "STAGE_PARASITICS": parasitics,
        "STAGE_TREE": str(tree),
        "STAGE_LAYER_RC": args.layer_rc,
        "STAGE_RULES": os.path.join(args.kit_dir, "rcx_patterns.rules"),
        "STAGE_RESULT": result,
        "STAGE_ENDPOINTS": os.path.join(out, "endpoints"),
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": signoff_data.CORNERS[corner][0],
    }
    environment.update(source)
    problem = signoff_data.run_tool(args.tool, SCRIPT, os.path.join(out, "timing.log"), environment, TIMEOUT)
    if problem:
        raise signoff_data.Missing("%s %s session ended badly (%s), see %s" % (
            name, corner, problem, os.path.join(out, "timing.log")))
    values = signoff_data.read_result(result, ["setup_wns", "hold_wns"])
    return values, os.path.join(out, "endpoints")


def read_record(path):
    """The flow's own stage record: the last line of each stage, in ps."""
    stages = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                fields = dict(zip(words[2::2], words[3::2]))
                try:
                    if words[0] != "stage" or len(words) % 2:
                        raise ValueError
                    stages[words[1]] = {"setup_wns": float(fields["slow_setup_ps"]),
                                        "hold_wns": float(fields["fast_hold_ps"])}
                except (KeyError, ValueError, IndexError):
                    raise signoff_data.Missing("unreadable stage record line: %s" % line.strip())
    return stages


def stage_source(args, database):
    return {"STAGE_DB": signoff_data.need(os.path.join(args.results, database), "stage database")}


def signoff_source(args, corner):
    return {"STAGE_NETLIST": signoff_data.final_netlist(args.signoff), "STAGE_TOP": args.level,
            "STAGE_SPEF": signoff_data.parasitics(args.signoff, corner)}


def signoff_figures(signoff_dir):
    """Setup slack at the slow corner and hold slack at the fast corner of
    the functional mode, in ps, from the sign-off report."""
    figures = signoff_data.report(signoff_dir).get("figures", {})
    found = []
    for key in ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns"):
        if key not in figures:
            raise signoff_data.Missing("the sign-off report has no figure %s" % key)
        found.append(1000 * figures[key])
    return found


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def compare_endpoints(at_grt, at_signoff):
    """Sign-off slack of the worst endpoints after global route, against theirs there."""
    worst = sorted(at_grt.items(), key=lambda item: item[1])[:WORST_ENDPOINTS]
    pairs = [(slack, at_signoff[name]) for name, slack in worst if name in at_signoff]
    if not pairs:
        raise signoff_data.Missing("no endpoint of global route is timed at sign-off")
    differences = [signoff - grt_slack for grt_slack, signoff in pairs]
    figures = {
        "endpoints": len(worst),
        "missing": len(worst) - len(pairs),
        "mean_signed": sum(differences) / len(differences),
        "mean_absolute": sum(abs(value) for value in differences) / len(differences),
        "low": min(differences),
        "high": max(differences),
    }
    figures["pass"] = (figures["mean_absolute"] <= GRT_MEAN_LIMIT_PS
                       and figures["missing"] <= MISSING_SHARE_MAX * len(worst))
    return figures


def spef_total(path, position):
    """Sum over all nets of total capacitance (0, fF) or resistance (1, ohms)."""
    return sum(values[position] for values in rc_correlation.read_spef(path).values())


def estimate_lengths(args):
    """Wire length in um that the global-route estimate of the routed
    database charges with capacitance and with resistance, and the drawn
    wire of its layout."""
    database = signoff_data.need(os.path.join(args.results, "6_final.odb"), "routed database")
    layout = signoff_data.need(os.path.join(args.results, "6_final.def"), "routed layout")
    tech_lef = signoff_data.need(os.path.join(args.kit_dir, TECH_LEF), "technology LEF")
    routing, cuts, vias = rc_correlation.read_technology([tech_lef])
    out = os.path.join(args.out, "length")
    os.makedirs(out, exist_ok=True)
    stem = os.path.join(out, "unit")
    for suffix in (".capacitance", ".resistance"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    environment = {
        "STAGE_LIBS": " ".join(signoff_data.libraries(args.setup, args.kit_dir, "SS", args.signoff)),
        "STAGE_DB": database,
        "STAGE_LAYERS": " ".join(routing),
        "STAGE_VIAS": " ".join(cuts),
        "STAGE_SPEF": stem,
    }
    log = os.path.join(out, "length.log")
    problem = signoff_data.run_tool(args.tool, LENGTH_SCRIPT, log, environment, TIMEOUT)
    if problem:
        raise signoff_data.Missing("the unit estimate ended badly (%s), see %s" % (problem, log))
    try:
        capacitance = spef_total(stem + ".capacitance", 0)
        resistance = spef_total(stem + ".resistance", 1) / 1000.0
        drawn = sum(sum(lengths.values()) for lengths, _ in
                    rc_correlation.read_routes(layout, cuts, vias).values())
    except (OSError, ValueError) as error:
        raise signoff_data.Missing("unit estimate or layout unreadable: %s" % error)
    return capacitance, resistance, drawn


def grt_correlation(args):
    # The flow's own listing from its global route session is preferred; the
    # database alone gives the routes that were stored, and is timed again.
    if args.grt_endpoints and os.path.exists(args.grt_endpoints):
        at_grt = read_endpoints(args.grt_endpoints)
        grt = {"setup_wns": min(at_grt.values())}
        print("stage_slack: global route slack from the flow's listing %s" % args.grt_endpoints)
    else:
        grt, grt_endpoints = session(args, "grt", "SS", stage_source(args, "5_1_grt.odb"), "global_routing", 1)
        at_grt = read_endpoints(grt_endpoints + ".max")
        print("stage_slack: global route slack timed again from %s" % os.path.join(args.results, "5_1_grt.odb"))
    # The sign-off run's own endpoint slacks are compared; without them the
    # sign-off layout is timed again here, which fails the check.
    reproduced = False
    try:
        at_signoff = signoff_endpoints(args.signoff)
        print("stage_slack: sign-off slack from the sign-off run's own timing")
    except signoff_data.Missing as error:
        print("stage_slack: %s; the sign-off layout is timed again" % error)
        final_endpoints = session(args, "signoff", "SS", signoff_source(args, "SS"), "spef", 1)[1]
        at_signoff = read_endpoints(final_endpoints + ".max")
        reproduced = True
    figures = compare_endpoints(at_grt, at_signoff)
    print("stage_slack: %d worst setup endpoints after global route, %d not timed at sign-off" % (
        figures["endpoints"], figures["missing"]))
    print("stage_slack: global route WNS %.1f ps, sign-off WNS %.1f ps (func, SS)" % (
        grt["setup_wns"], min(at_signoff.values())))
    print("stage_slack: sign-off less global route: mean %+.1f ps, mean magnitude %.1f ps, range %+.1f to %+.1f ps" % (
        figures["mean_signed"], figures["mean_absolute"], figures["low"], figures["high"]))

    # The set-up divides layer capacitance by the length factor that the
    # estimate of the routed database is seen to charge over the drawn wire.
    with open(signoff_data.need(args.setup, "technology set-up")) as handle:
        factor = json.load(handle).get("estimate_c_length", 1.0)
    capacitance, resistance, drawn = estimate_lengths(args)
    print("stage_slack: the estimate of the routed database charges capacitance over %.0f um and resistance over "
          "%.0f um of wire, %.3f and %.3f times the %.0f um drawn; the set-up divides capacitance by %.3f" % (
              capacitance, resistance, capacitance / drawn, resistance / drawn, drawn, factor))

    verdict = figures["pass"] and not reproduced
    print("stage_slack: grt %s, mean magnitude %.1f ps, limit %.0f ps%s  [%s, %s]" % (
        "PASS" if verdict else "FAIL", figures["mean_absolute"], GRT_MEAN_LIMIT_PS,
        ", against a timing of our own" if reproduced else "", args.results, args.signoff))
    return 0 if verdict else 1


def stage_verdict(setup_loss, hold_loss, margin, tree):
    """Hold before the tree is built is not repaired, so it has no margin to keep."""
    return setup_loss <= margin["setup"] and (hold_loss <= margin["hold"] or not tree)


def stage_margins(args):
    with open(signoff_data.need(args.setup, "technology set-up")) as handle:
        margins = json.load(handle)["stage_margins_ps"]
    stages = STAGES
    if args.eco:
        stages = [ECO_STAGE]
        margins = dict(margins, eco=margins["route"])
    # The sign-off run's own figures are the reference; without its report
    # the sign-off layout is timed again here, which fails the check.
    try:
        final_setup, final_hold = signoff_figures(args.signoff)
        reproduced = False
    except signoff_data.Missing as error:
        print("stage_slack: %s; the sign-off layout is timed again" % error)
        final_setup = session(args, "signoff", "SS", signoff_source(args, "SS"), "spef", 1)[0]["setup_wns"]
        final_hold = session(args, "signoff", "FF", signoff_source(args, "FF"), "spef", 1)[0]["hold_wns"]
        reproduced = True

    # A stage that the flow's record holds is taken as the flow saw it;
    # the others are timed again from their databases.
    recorded = read_record(args.record)

    failed = False
    for stage, database, parasitics, tree in stages:
        if stage not in margins:
            print("stage_slack: %-9s FAIL, the set-up writes no margin for it" % stage)
            failed = True
            continue
        if stage in recorded:
            setup_wns = recorded[stage]["setup_wns"]
            hold_wns = recorded[stage]["hold_wns"]
            source = "flow record"
        else:
            setup_wns = session(args, stage, "SS", stage_source(args, database), parasitics, tree)[0]["setup_wns"]
            hold_wns = session(args, stage, "FF", stage_source(args, database), parasitics, tree)[0]["hold_wns"]
            source = "timed again"
        setup_loss = setup_wns - final_setup
        hold_loss = hold_wns - final_hold
        verdict = stage_verdict(setup_loss, hold_loss, margins[stage], tree)
        failed |= not verdict
        print("stage_slack: %-9s %s  setup WNS %8.1f ps, loss %+7.1f ps (margin %d); hold WNS %8.1f ps, loss %+7.1f ps (%s); %s" % (
            stage, "PASS" if verdict else "FAIL", setup_wns, setup_loss, margins[stage]["setup"], hold_wns, hold_loss,
            "margin %d" % margins[stage]["hold"] if tree else "ideal clock, not judged", source))
    print("stage_slack: sign-off WNS setup %.1f ps (func, SS), hold %.1f ps (func, FF)%s" % (
        final_setup, final_hold, ", timed here" if reproduced else ", from the sign-off report"))
    failed |= reproduced
    print("stage_slack: margins %s%s  [%s, %s]" % ("FAIL" if failed else "PASS",
                                                   ", against a timing of our own" if reproduced else "",
                                                   args.results, args.signoff))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Stage slack against sign-off")
    parser.add_argument("check", choices=["grt", "margins"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the flow's stage databases")
    parser.add_argument("--signoff", required=True, help="sign-off run of the level")
    parser.add_argument("--sdc", nargs="+", required=True, help="functional constraints")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--extra-lib", nargs="*", default=[], help="ROLE=LIB of hardened blocks")
    parser.add_argument("--record", help="the flow's stage slack record")
    parser.add_argument("--grt-endpoints", help="the flow's endpoint listing after global route")
    parser.add_argument("--eco", action="store_true", help="judge the ECO stage alone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    try:
        if args.check == "grt":
            return grt_correlation(args)
        return stage_margins(args)
    except signoff_data.Missing as error:
        print("stage_slack: FAIL, could not run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
