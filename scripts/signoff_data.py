# ---------------------------------------------------------------------------
# signoff_data.py   Finding a sign-off run's netlist, parasitics and libraries
# ---------------------------------------------------------------------------

import glob
import json
import os
import shlex
import subprocess
import sys
import tomllib

# Sign-off corners and the set-up's library list of each.
CORNERS = {"SS": ("slow", "libs_slow"), "TT": ("typical", "libs_typical"), "FF": ("fast", "libs_fast")}
MACRO_LIBS = ["fakeram7_64x256.lib", "fakeram7_256x32.lib"]


class Missing(Exception):
    pass


def need(path, what):
    if not os.path.exists(path):
        raise Missing("no %s (%s)" % (what, path))
    return path


def final_netlist(signoff_dir):
    return need(os.path.join(signoff_dir, "layout", "final.v"), "sign-off netlist")


def parasitics(signoff_dir, corner):
    """The run's SPEF of a corner. ASAP7 has one RC set, so where a corner
    has no file of its own and every file the run wrote is the same
    extraction, that one serves."""
    path = os.path.join(signoff_dir, "parasitics", "%s.spef" % corner)
    if os.path.exists(path):
        return path
    found = sorted(glob.glob(os.path.join(signoff_dir, "parasitics", "*.spef")))
    if found and len({os.path.getsize(other) for other in found}) == 1:
        return found[0]
    raise Missing("no parasitics of corner %s in %s" % (corner, os.path.join(signoff_dir, "parasitics")))


def report(signoff_dir):
    with open(need(os.path.join(signoff_dir, "report.json"), "sign-off report")) as handle:
        return json.load(handle)


def libraries(setup_path, kit_dir, corner, signoff_dir=None):
    """The set-up's cell libraries of a corner and the macros'. Where the
    sign-off run keeps its own copy of a library, that copy is read."""
    with open(need(setup_path, "technology set-up")) as handle:
        setup = json.load(handle)
    paths = setup[CORNERS[corner][1]] + [os.path.join(kit_dir, "lib", "NLDM", name) for name in MACRO_LIBS]
    chosen = []
    for path in paths:
        copy = None
        if signoff_dir:
            plain = path[:-3] if path.endswith(".gz") else path
            copy = os.path.join(signoff_dir, "liberty", plain.lstrip("/"))
        chosen.append(copy if copy and os.path.exists(copy) else need(path, "library"))
    return chosen


def modes(config_path):
    """Mode names and constraint files of a sign-off configuration."""
    with open(need(config_path, "sign-off configuration"), "rb") as handle:
        config = tomllib.load(handle)
    found = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not found:
        raise Missing("no [[mode]] in %s" % config_path)
    return found


def run_tool(tool, script, log, environment, timeout, log_option=True):
    """Runs a Tcl script in the timing tool; a crash or time-out is a failure.
    A tool that takes no -log option writes its output to the log instead."""
    command = shlex.split(tool) + (["-log", log] if log_option else []) + [script]
    try:
        with open(os.devnull if log_option else log, "w") as output:
            result = subprocess.run(command, env=dict(os.environ, **environment), timeout=timeout,
                                    stdout=output, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        return "timed out after %d s" % timeout
    if result.returncode != 0:
        return "exit %d" % result.returncode
    return None


def read_result(path, keys):
    values = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    try:
                        values[words[0]] = float(words[1])
                    except ValueError:
                        pass
    missing = [key for key in keys if key not in values]
    if missing:
        raise Missing("%s lacks %s" % (path, " ".join(missing)))
    return values


def fail(script, message):
    print("%s: FAIL, %s" % (script, message))
    sys.exit(1)
