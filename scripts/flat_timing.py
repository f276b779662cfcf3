#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py   Flat setup and hold across both levels
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_data  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
KEYS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated"]
TIMEOUT = 3600


def judge_result(path):
    """Worst slacks of one session; setup and hold must both be met."""
    values = signoff_data.read_result(path, KEYS)
    return values, values["setup_wns"] >= 0 and values["hold_wns"] >= 0 and values["unannotated"] == 0


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its hardened partitions")
    parser.add_argument("command", choices=["run", "judge"])
    parser.add_argument("--engine-signoff", required=True, help="sign-off run of the partition")
    parser.add_argument("--top-signoff", required=True, help="sign-off run of the top")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--engines", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=list(signoff_data.CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="timing tool command line")
    parser.add_argument("--tool-log", choices=["option", "output"], default="option",
                        help="the tool writes its log by -log, or to its output")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side")
    args = parser.parse_args()

    try:
        engine_netlist = signoff_data.final_netlist(args.engine_signoff)
        top_netlist = signoff_data.final_netlist(args.top_signoff)
        modes = signoff_data.modes(args.config)
        corners = {corner: (signoff_data.libraries(args.setup, args.kit_dir, corner, args.top_signoff),
                            signoff_data.parasitics(args.top_signoff, corner),
                            signoff_data.parasitics(args.engine_signoff, corner)) for corner in args.corners}
    except signoff_data.Missing as error:
        signoff_data.fail("flat_timing", "could not run: %s" % error)

    # sessions, run side by side
    sessions = []
    for mode, sdcs in modes:
        for corner, (libs, top_spef, engine_spef) in corners.items():
            out = os.path.join(args.out, mode, corner)
            os.makedirs(out, exist_ok=True)
            result = os.path.join(out, "result.txt")
            environment = {
                "FLAT_LIBS": " ".join(libs),
                "FLAT_NETLISTS": " ".join([engine_netlist, top_netlist]),
                "FLAT_TOP": "fraser_rqd",
                "FLAT_SPEF": top_spef,
                "FLAT_BLOCK_SPEFS": " ".join("%s %s" % (engine, engine_spef) for engine in args.engines),
                "FLAT_SDC": " ".join(os.path.abspath(sdc) for sdc in sdcs),
                "FLAT_RESULT": result,
                "SIGNOFF_MODE": mode,
                "SIGNOFF_CORNER": corner,
                "SIGNOFF_ROLE": signoff_data.CORNERS[corner][0],
            }
            sessions.append((mode, corner, out, result, environment))
    problems = {}
    if args.command == "run":
        for _, _, _, result, _ in sessions:
            if os.path.exists(result):
                os.remove(result)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
            running = {(mode, corner): pool.submit(signoff_data.run_tool, args.tool, SCRIPT, os.path.join(out, "timing.log"),
                                                   environment, TIMEOUT, args.tool_log == "option")
                       for mode, corner, out, _, environment in sessions}
            problems = {key: future.result() for key, future in running.items()}

    failed = []
    for mode, corner, out, result, _ in sessions:
        problem = problems.get((mode, corner))
        if problem:
            print("flat_timing: %-5s %-2s FAIL, the timing session ended badly (%s), see %s" % (
                mode, corner, problem, os.path.join(out, "timing.log")))
            failed.append((mode, corner))
            continue
        try:
            values, met = judge_result(result)
        except signoff_data.Missing as error:
            print("flat_timing: %-5s %-2s FAIL, %s" % (mode, corner, error))
            failed.append((mode, corner))
            continue
        verdict = "PASS" if met else "FAIL"
        if verdict == "FAIL":
            failed.append((mode, corner))
        print("flat_timing: %-5s %-2s %s  setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps, "
              "%d loaded nets without parasitics" % (mode, corner, verdict, values["setup_wns"], values["setup_tns"],
                                                    values["hold_wns"], values["hold_tns"], values["unannotated"]))

    print("flat_timing: %s, %d of %d mode and corner sessions fail  [%s, %s]" % (
        "FAIL" if failed else "PASS", len(failed), len(modes) * len(corners), top_netlist, engine_netlist))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
