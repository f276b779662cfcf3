# ---------------------------------------------------------------------------
# test_spef.py   Parasitics comparison against good and bad inputs
# ---------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "flow", "scripts", "compare_spef.py")
REFERENCE = os.path.join(CASES, "spef_reference.spef")
RENUMBERED = os.path.join(CASES, "spef_renumbered.spef")


def compare(reference, candidate):
    result = subprocess.run([sys.executable, SCRIPT, "--level", "rqd_engine", "--reference", reference, "--candidate", candidate],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    """The reference with one piece of text replaced."""
    text = open(REFERENCE).read()
    assert old in text
    path = tmp_path / "candidate.spef"
    path.write_text(text.replace(old, new, 1))
    return str(path)


# ===========================================================================
# Equal extractions
# ===========================================================================

def test_same_file_passes():
    code, output = compare(REFERENCE, REFERENCE)
    assert code == 0, output
    assert "PASS  rqd_engine: 4 nets equal" in output


def test_other_numbering_units_and_rounding_pass():
    code, output = compare(REFERENCE, RENUMBERED)
    assert code == 0, output
    assert "0 with other pins, 0 with other node names" in output


# ===========================================================================
# Differences
# ===========================================================================

def test_capacitance_over_tolerance_fails(tmp_path):
    candidate = edited(tmp_path, "3 *7:B 0.000150000", "3 *7:B 0.000150100")
    code, output = compare(REFERENCE, candidate)
    assert code == 1
    assert "1 nets with capacitance over tolerance" in output
    assert "_000001_" in output


def test_resistance_over_tolerance_fails(tmp_path):
    candidate = edited(tmp_path, "2 *2:1 *6:A 21.3750", "2 *2:1 *6:A 21.4750")
    code, output = compare(REFERENCE, candidate)
    assert code == 1
    assert "1 nets with resistance over tolerance, worst" in output
    assert "sym_in_valid" in output


def test_missing_net_fails(tmp_path):
    text = open(REFERENCE).read()
    start = text.index("*D_NET *4 ")
    end = text.index("*END", start) + len("*END\n")
    path = tmp_path / "candidate.spef"
    path.write_text(text[:start] + text[end:])
    code, output = compare(REFERENCE, str(path))
    assert code == 1
    assert "1 nets missing from the candidate, first u_row_reducer\\.pivot_hit" in output


def test_other_pin_fails(tmp_path):
    candidate = edited(tmp_path, "*I *7:B I *D NAND2xp5_ASAP7_75t_SL", "*I *7:A I *D NAND2xp5_ASAP7_75t_SL")
    code, output = compare(REFERENCE, candidate)
    assert code == 1
    assert "1 nets with other pins" in output


def test_unparsed_line_fails(tmp_path):
    candidate = edited(tmp_path, "*RES\n1 *7:Y", "*RES\n*INDUC\n1 *7:Y")
    code, output = compare(REFERENCE, candidate)
    assert code == 1
    assert "unparsed: *INDUC" in output


def test_missing_file_fails(tmp_path):
    code, output = compare(REFERENCE, str(tmp_path / "absent.spef"))
    assert code == 1
    assert "no such file" in output
