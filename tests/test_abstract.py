import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"


def openroad_python(script, *arguments):
    command = ["openroad", "-python", "-no_init", "-exit", str(script), "--", *[str(item) for item in arguments]]
    return subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)


def check_abstract(database, lef):
    result = openroad_python(ROOT / "scripts/check_floorplan.py", database, "--only", "abstract", "--lef", lef)
    match = re.search(r"^abstract\s+.*\s(PASS|FAIL)$", result.stdout, re.MULTILINE)
    return result, match.group(1) if match else None


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    # The tiny L: a 21.6 um box whose notch starts at x = 12.96 um and y = 11.88 um.
    folder = tmp_path_factory.mktemp("abstract")
    result = openroad_python(CASES / "tiny_floorplan.py", folder, "good")
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "good.odb"


def test_abstract_of_the_l_passes(database):
    result, verdict = check_abstract(database, CASES / "abstract_good.lef")
    assert verdict == "PASS", result.stdout
    assert result.returncode == 0


@pytest.mark.parametrize("case, reason", [
    ("abstract_notch_obstruction.lef", "obstruction on M4 in the notch"),
    ("abstract_pin_off_boundary.lef", "pin irq on M5 lies off the L boundary"),
    ("abstract_no_overlap.lef", "no OVERLAP shape"),
    ("abstract_box_overlap.lef", "the OVERLAP polygon is not the die L"),
    ("abstract_no_m3_obstruction.lef", "no obstruction on M3"),
    ("abstract_pin_wrong_layer.lef", "pin fb_clk is on M4 in the abstract, not as placed on M5"),
    ("abstract_pin_missing.lef", "pin scan_en is missing"),
])
def test_abstract_rule_broken(database, case, reason):
    result, verdict = check_abstract(database, CASES / case)
    assert verdict == "FAIL", result.stdout
    assert reason in result.stdout
    assert result.returncode == 1


def test_abstract_missing(database, tmp_path):
    result, verdict = check_abstract(database, tmp_path / "lomond_dpdo.lef")
    assert verdict == "FAIL", result.stdout
    assert "no such LEF" in result.stdout
    assert result.returncode == 1
