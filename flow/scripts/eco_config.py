#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_config.py   Sign-off configuration of a top-level ECO
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import tomllib

from eco_cones import REGISTER_PREFIXES

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
FILE_KEYS = ("synth", "def", "gds")


def fail(message):
    raise SystemExit(f"eco_config: {message}")


def toml_string(text):
    return json.dumps(text, ensure_ascii=False)


def toml_list(items, indent):
    lines = []
    line = ""
    for item in items:
        word = toml_string(item) + ","
        if line and len(line) + len(word) > 100:
            lines.append(line.rstrip())
            line = ""
        line += word + " "
    if line:
        lines.append(line.rstrip())
    if not lines:
        return "[]"
    body = ("\n" + " " * indent).join(lines)
    return "[" + body.rstrip(",") + "]"


# ===========================================================================
# Changes of the layout ECO
# ===========================================================================

# The database escapes brackets in names that the RTL escaped, and the
# sign-off command prints them without the escape.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_changes(path):
    """Added registers and removed cells, in the order of the file."""
    added = []
    removed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "added" and len(words) >= 3:
                if words[2].startswith(REGISTER_PREFIXES):
                    added.append(unescape(words[1]))
            elif words[0] == "removed" and len(words) >= 3:
                removed.append(unescape(words[1]))
            elif words[:2] == ["fill", "removed"] or words[0] in ("sized", "chain", "placed"):
                continue
            else:
                fail(f"{path}:{number}: unknown line: {line.strip()}")
    return list(dict.fromkeys(added)), list(dict.fromkeys(removed))


# ===========================================================================
# Rewrite of the top's configuration
# ===========================================================================

def rewrite(text, design, files):
    """The top's configuration with the ECO's design description and files."""
    table = ""
    seen = set()
    lines = []
    for line in text.splitlines():
        header = re.match(r"\s*\[\[?\s*([\w.]+)\s*\]\]?", line)
        if header:
            table = header.group(1)
        key = re.match(r"\s*([\w]+)\s*=", line)
        if key and table == "" and key.group(1) == "design":
            line = f"design = {toml_string(design)}"
            seen.add("design")
        elif key and table == "files":
            name = key.group(1)
            if name not in files:
                fail(f"[files] {name} has no counterpart in the ECO build")
            line = f"{name} = {toml_string(files[name])}"
            seen.add(name)
        lines.append(line)
    missing = sorted({"design", *files} - seen)
    if missing:
        fail(f"the top's configuration sets no {', '.join(missing)} on a line of its own")
    return "\n".join(lines) + "\n"


def strip_banner(text):
    """The source's leading comment block names the source file."""
    lines = text.splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    while lines and not lines[0].strip():
        lines.pop(0)
    return "\n".join(lines) + "\n"


def frozen_text(start, cells, reason, cells_added, nets_rerouted):
    keep = toml_list(KEEP, 8)
    except_list = toml_list(cells, 10)
    return f"""
# ===========================================================================
# Frozen release
# ===========================================================================

# Added flip-flops join the clock tree's leaves and removed cells leave the
# start placement, so both are named.
[frozen]
start = {toml_string(start)}
keep = {keep}
except = {except_list}
reason = {toml_string(reason)}

# ===========================================================================
# ECO targets
# ===========================================================================

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = {cells_added}

[[goal]]
figure = "nets_rerouted"
max = {nets_rerouted}
"""


def expected(source, design, files, frozen):
    """What the written configuration must read as."""
    result = json.loads(json.dumps(source))
    result["design"] = design
    result["files"].update(files)
    if frozen is not None:
        result["frozen"] = frozen["frozen"]
        result.setdefault("goal", []).extend(frozen["goal"])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the released top")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--changes", help="changes.txt of the layout ECO")
    parser.add_argument("--start", help="final DEF of the released top")
    parser.add_argument("--cells-added", type=int, default=400)
    parser.add_argument("--nets-rerouted", type=int, default=300)
    parser.add_argument("--bench-only", action="store_true", help="leave [frozen] and the ECO goals out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source_text = open(args.config).read()
    source = tomllib.loads(source_text)
    if "frozen" in source:
        fail(f"{args.config} has a [frozen] table already")
    if "name" in source:
        fail(f"{args.config} sets a name, so the written file's name would not be the level's")
    for name in source.get("files", {}):
        if name not in FILE_KEYS:
            fail(f"[files] {name} has no counterpart in the ECO build")
    files = {"synth": args.synth, "def": args.def_file, "gds": args.gds}
    files = {name: path for name, path in files.items() if name in source.get("files", {})}

    text = "# ECO sign-off configuration, written by flow/scripts/eco_config.py\n"
    text += f"# from {args.config}\n\n"
    text += rewrite(strip_banner(source_text), args.design, files)

    frozen = None
    if not args.bench_only:
        reason = os.environ.get("ECO_REASON", "").strip()
        if not reason:
            fail("ECO_REASON is not given: the [frozen] table needs the ECO's reason")
        if not args.changes or not args.start:
            fail("--changes and --start are needed unless --bench-only is given")
        if args.cells_added < 0 or args.nets_rerouted < 0:
            fail("the ECO goals' maxima must not be negative")
        added, removed = read_changes(args.changes)
        if not added and not removed:
            fail(f"{args.changes} names no added flip-flop and no removed cell")
        addition = frozen_text(args.start, added + removed, reason, args.cells_added, args.nets_rerouted)
        text += addition
        frozen = tomllib.loads(addition)

    written = tomllib.loads(text)
    if written != expected(source, args.design, files, frozen):
        fail("the written configuration does not read as the top's with the ECO's changes")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    if frozen is not None:
        print(f"eco_config: {args.out}: {len(added)} added flip-flops and {len(removed)} removed cells "
              f"excepted, cells_added at most {args.cells_added}, nets_rerouted at most {args.nets_rerouted}")
    else:
        print(f"eco_config: {args.out}: bench configuration without [frozen]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
