# ---------------------------------------------------------------------------
# test_eco_config.py   ECO sign-off configuration from small inputs
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "eco_config.py")

TOP_CONFIG = """\
# ---------------------------------------------------------------------------
# top.toml   Sign-off configuration of a small top
# ---------------------------------------------------------------------------

include = ["signoff/top.limits.toml", "signoff/top.power.toml"]
design = "design.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

# released layout
[files]
synth = "build/top/synth/top.v"
def = "build/top/top_final.def"
gds = "build/top/top_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_q*"]
reason = "quasi-static level through a two-stage synchronizer"
"""

CHANGES = """\
added u_regs.irq_status\\[3\\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R beside u_regs.irq_status\\[2\\]$_SDFF_PP0_
added u_regs.irq_enable\\[3\\]$_SDFFE_PP0P_ SDFHx2_ASAP7_75t_SL beside u_regs.irq_enable\\[2\\]$_SDFFE_PP0P_
added eco_101_ AND2x2_ASAP7_75t_R
added eco_keep_tie_ahb_irq TIEHIx1_ASAP7_75t_R
chain 4: u_regs.irq_status\\[3\\]$_SDFF_PP0_ after u_regs.irq_status\\[2\\]$_SDFF_PP0_, before u_regs.x
sized eco_101_ AND2x2_ASAP7_75t_R to AND2x6_ASAP7_75t_SL
removed _23443_ AND2x2_ASAP7_75t_R
removed rebuffer13881 BUFx4_ASAP7_75t_R
fill removed FILLER_0_1 FILLERxp5_ASAP7_75t_R
placed eco_101_ 10.5 20.25
added hold12 BUFx2_ASAP7_75t_R by the repair
"""


def generate(tmp_path, reason="adds interrupt bit 3", changes=CHANGES, extra=(), config=TOP_CONFIG):
    (tmp_path / "top.toml").write_text(config)
    (tmp_path / "changes.txt").write_text(changes)
    out = tmp_path / "eco" / "top.toml"
    environment = {key: value for key, value in os.environ.items() if key != "ECO_REASON"}
    if reason is not None:
        environment["ECO_REASON"] = reason
    command = [sys.executable, SCRIPT, "--config", str(tmp_path / "top.toml"),
               "--design", "build/top_eco/design.json", "--synth", "build/top_eco/synth/top.v",
               "--def", "build/top_eco/top_final.def", "--gds", "build/top_eco/top_final.gds",
               "--changes", str(tmp_path / "changes.txt"), "--start", "build/top/top_final.def",
               "--out", str(out), *extra]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result, out


# ===========================================================================
# Written configuration
# ===========================================================================

def test_frozen_table_and_goals(tmp_path):
    result, out = generate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    config = tomllib.loads(out.read_text())
    assert config["frozen"]["start"] == "build/top/top_final.def"
    assert config["frozen"]["keep"] == ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
    assert config["frozen"]["except"] == ["u_regs.irq_status[3]$_SDFF_PP0_", "u_regs.irq_enable[3]$_SDFFE_PP0P_",
                                          "_23443_", "rebuffer13881"]
    assert config["frozen"]["reason"] == "adds interrupt bit 3"
    assert config["goal"] == [{"figure": "cells_moved", "max": 0}, {"figure": "cells_added", "max": 400},
                              {"figure": "nets_rerouted", "max": 300}]


def test_rest_of_the_top_kept(tmp_path):
    result, out = generate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    config = tomllib.loads(out.read_text())
    top = tomllib.loads(TOP_CONFIG)
    assert config["include"] == top["include"]
    assert config["design"] == "build/top_eco/design.json"
    assert config["files"] == {"synth": "build/top_eco/synth/top.v", "def": "build/top_eco/top_final.def",
                               "gds": "build/top_eco/top_final.gds"}
    for key in ("patience", "mode", "crossing"):
        assert config[key] == top[key]
    assert "name" not in config
    assert "# released layout" in out.read_text()


def test_goal_maxima_given(tmp_path):
    result, out = generate(tmp_path, extra=["--cells-added", "120", "--nets-rerouted", "90"])
    assert result.returncode == 0, result.stdout + result.stderr
    goals = {goal["figure"]: goal["max"] for goal in tomllib.loads(out.read_text())["goal"]}
    assert goals == {"cells_moved": 0, "cells_added": 120, "nets_rerouted": 90}


def test_reason_with_quotes(tmp_path):
    reason = 'the "MISALIGNED" bit\'s cones (bit 3)'
    result, out = generate(tmp_path, reason=reason)
    assert result.returncode == 0, result.stdout + result.stderr
    assert tomllib.loads(out.read_text())["frozen"]["reason"] == reason


def test_bench_only_needs_no_layout(tmp_path):
    result, out = generate(tmp_path, reason=None, extra=["--bench-only"])
    assert result.returncode == 0, result.stdout + result.stderr
    config = tomllib.loads(out.read_text())
    assert "frozen" not in config and "goal" not in config
    assert config["design"] == "build/top_eco/design.json"


# ===========================================================================
# Refused inputs
# ===========================================================================

def test_missing_reason_fails(tmp_path):
    result, out = generate(tmp_path, reason=None)
    assert result.returncode != 0
    assert "ECO_REASON" in result.stderr
    assert not out.exists()


def test_empty_reason_fails(tmp_path):
    result, out = generate(tmp_path, reason="  ")
    assert result.returncode != 0
    assert not out.exists()


def test_unknown_change_line_fails(tmp_path):
    result, out = generate(tmp_path, changes=CHANGES + "moved _100_ 1.0 2.0\n")
    assert result.returncode != 0
    assert "unknown line" in result.stderr
    assert not out.exists()


def test_changes_without_cells_fail(tmp_path):
    result, out = generate(tmp_path, changes="added eco_101_ AND2x2_ASAP7_75t_R\n")
    assert result.returncode != 0
    assert not out.exists()


def test_frozen_in_source_fails(tmp_path):
    config = TOP_CONFIG + '\n[frozen]\nstart = "old.def"\nkeep = ["ports"]\n'
    result, out = generate(tmp_path, config=config)
    assert result.returncode != 0
    assert not out.exists()


def test_unknown_files_key_fails(tmp_path):
    config = TOP_CONFIG.replace('gds = "build/top/top_final.gds"',
                                'gds = "build/top/top_final.gds"\nodb = "build/top/6_final.odb"')
    result, out = generate(tmp_path, config=config)
    assert result.returncode != 0
    assert "odb" in result.stderr
    assert not out.exists()
