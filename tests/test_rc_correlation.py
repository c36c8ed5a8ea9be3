import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/rc_correlation.py"
ESTIMATE = ROOT / "tests/cases/rc_estimate.spef"
EXTRACTED = ROOT / "tests/cases/rc_extracted.spef"


def run(estimate, extracted):
    return subprocess.run([sys.executable, str(SCRIPT), str(estimate), str(extracted)], capture_output=True,
                          text=True, timeout=60)


def rows_of(output):
    rows = {}
    for line in output.splitlines()[1:]:
        words = line.split()
        rows[(words[0], " ".join(words[1:-11]))] = [float(w) for w in words[-10:]]
    return rows


def test_ratios_by_group_and_size():
    result = run(ESTIMATE, EXTRACTED)
    assert result.returncode == 0, result.stderr
    rows = rows_of(result.stdout)
    assert rows[("bank", "over 10 fF")] == [1.35] * 5 + [1.07] * 5
    assert rows[("lanes", "5 to 10 fF")] == [1.0] * 5 + [0.95] * 5
    assert rows[("rest", "up to 5 fF")] == [0.5] * 5 + [1.0] * 5


def variant(tmp_path, text, old, new):
    assert old in text
    path = tmp_path / "bad.spef"
    path.write_text(text.replace(old, new, 1))
    return path


def test_net_in_one_file_only_fails(tmp_path):
    bad = variant(tmp_path, EXTRACTED.read_text(), "*3 u_csr/n2", "*3 u_csr/n3")
    result = run(ESTIMATE, bad)
    assert result.returncode == 1
    assert "in one file only" in result.stderr


def test_unknown_unit_fails(tmp_path):
    bad = variant(tmp_path, EXTRACTED.read_text(), "*C_UNIT 1 PF", "*C_UNIT 1 UF")
    result = run(ESTIMATE, bad)
    assert result.returncode == 1
    assert "unit not read" in result.stderr


def test_unread_resistance_line_fails(tmp_path):
    bad = variant(tmp_path, ESTIMATE.read_text(), "1 u_csr/c:Y u_csr/d:A 0.05", "1 u_csr/c:Y u_csr/d:A")
    result = run(bad, EXTRACTED)
    assert result.returncode == 1
    assert "resistance line not read" in result.stderr


def test_file_without_nets_fails(tmp_path):
    text = ESTIMATE.read_text()
    bad = tmp_path / "empty.spef"
    bad.write_text(text[:text.index("*D_NET")])
    result = run(bad, EXTRACTED)
    assert result.returncode == 1
    assert "no nets" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.spef", EXTRACTED)
    assert result.returncode == 1
