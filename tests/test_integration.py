import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"


def run_check(work, lef=CASES / "integration_tiny.lef", slow=CASES / "integration_tiny_slow.lib",
              fast=CASES / "integration_tiny_fast.lib", block_log=None):
    command = [sys.executable, str(ROOT / "scripts/integration_check.py"), "--lef", str(lef), "--liberty-slow",
               str(slow), "--liberty-fast", str(fast), "--work", str(work), "--wrapper",
               str(CASES / "integration_tiny_wrapper.v"), "--sdc", str(CASES / "integration_tiny.sdc"), "--top",
               "tiny_wrapper", "--block", "tiny_block", "--groups", "data in {data_in[*]} result out data_out"]
    if block_log:
        command += ["--block-log", str(block_log)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_tiny_block_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "integration_check: PASS" in result.stdout
    assert "model clock tree path FF (min/max, rise): clk 60.0/60.0 ps" in result.stdout
    assert "wrapper margin SS (setup/hold): clk 12.5/10.0 ps" in result.stdout
    assert "data       SS              507.5          30.0" in result.stdout
    assert "data       FF              532.5          34.0" in result.stdout


def test_port_missing_from_the_model(tmp_path):
    text = (CASES / "integration_tiny_fast.lib").read_text()
    start = text.index("    pin (data_out)")
    broken = tmp_path / "tiny_fast.lib"
    broken.write_text(text[:start] + "  }\n}\n")
    result = run_check(tmp_path / "work", fast=broken)
    assert result.returncode == 1
    assert "ports missing ['data_out']" in result.stdout


def test_model_that_does_not_read(tmp_path):
    broken = tmp_path / "tiny_slow.lib"
    broken.write_text((CASES / "integration_tiny_slow.lib").read_text().replace("timing_type : setup_rising;",
                                                                                "timing_type : setup_later;"))
    result = run_check(tmp_path / "work", slow=broken)
    assert result.returncode == 1
    assert "READ FAIL read_liberty" in result.stdout


@pytest.mark.parametrize("sides", [("min", "max"), ("max",)])
def test_clock_pin_without_clock_tree_path(tmp_path, sides):
    text = (CASES / "integration_tiny_fast.lib").read_text()
    for side in sides:
        arc = text.index(f"timing_type : {side}_clock_tree_path;")
        start = text.rindex("      timing () {", 0, arc)
        end = text.index("      }\n", arc) + len("      }\n")
        text = text[:start] + text[end:]
    broken = tmp_path / "tiny_fast.lib"
    broken.write_text(text)
    result = run_check(tmp_path / "work", fast=broken)
    assert result.returncode == 1
    assert "tiny_fast.lib: clock pin clk has no min and max clock tree path" in result.stdout


def test_clock_tree_paths_apart(tmp_path):
    text = (CASES / "integration_tiny_slow.lib").read_text()
    arc = text.index("timing_type : max_clock_tree_path;")
    broken = tmp_path / "tiny_slow.lib"
    broken.write_text(text[:arc] + text[arc:].replace('values ("100.0")', 'values ("100.2")', 1))
    result = run_check(tmp_path / "work", slow=broken)
    assert result.returncode == 1
    assert "clock pin clk has min and max clock tree paths 100.0 and 100.2 ps" in result.stdout


def test_clock_tree_path_that_does_not_read(tmp_path):
    broken = tmp_path / "tiny_slow.lib"
    broken.write_text((CASES / "integration_tiny_slow.lib").read_text().replace('values ("100.0")', 'values ("")', 1))
    result = run_check(tmp_path / "work", slow=broken)
    assert result.returncode == 1
    assert "min_clock_tree_path of clk has no rising value that reads" in result.stdout


def test_check_arc_that_does_not_read(tmp_path):
    broken = tmp_path / "tiny_slow.lib"
    broken.write_text((CASES / "integration_tiny_slow.lib").read_text().replace('values ("50")', 'values ("")', 1))
    result = run_check(tmp_path / "work", slow=broken)
    assert result.returncode == 1
    assert "tiny_slow.lib: a setup arc has no related pin or no value that reads" in result.stdout


@pytest.mark.parametrize("block_setup, verdict", [("60.0", "PASS"), ("50.0", "FAIL")])
def test_margin_of_a_data_path_longer_than_the_clock_tree(tmp_path, block_setup, verdict):
    long_path = tmp_path / "tiny_slow.lib"
    long_path.write_text((CASES / "integration_tiny_slow.lib").read_text().replace('values ("50")', 'values ("450")'))
    block_log = tmp_path / "block.log"
    block_log.write_text((CASES / "integration_tiny_block.log").read_text().replace("slow data 490.0",
                                                                                      f"slow data {block_setup}"))
    result = run_check(tmp_path / "work", slow=long_path, block_log=block_log)
    assert result.returncode == (0 if verdict == "PASS" else 1)
    assert "wrapper margin SS (setup/hold): clk 32.5/10.0 ps" in result.stdout
    assert "data       SS               87.5          30.0" in result.stdout
    assert f"integration_check: {verdict}" in result.stdout


def test_margin_of_a_hold_arc_below_zero(tmp_path):
    short_path = tmp_path / "tiny_fast.lib"
    text = (CASES / "integration_tiny_fast.lib").read_text()
    short_path.write_text(text.replace('rise_constraint (scalar) { values ("10"); }',
                                       'rise_constraint (scalar) { values ("-40"); }'))
    result = run_check(tmp_path / "work", fast=short_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "wrapper margin FF (setup/hold): clk 7.5/8.0 ps" in result.stdout
    assert "data       FF              532.5          32.0" in result.stdout


@pytest.mark.parametrize("missing", ["lef", "slow"])
def test_missing_view(tmp_path, missing):
    arguments = {missing: tmp_path / "absent"}
    result = run_check(tmp_path / "work", **arguments)
    assert result.returncode == 1
    assert "no such file" in result.stdout


def test_wrapper_within_tolerance_of_the_block(tmp_path):
    result = run_check(tmp_path, block_log=CASES / "integration_tiny_block.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "data       SS              507.5          30.0        490.0        20.0" in result.stdout


def test_wrapper_reads_better_than_the_block(tmp_path):
    block_log = tmp_path / "block.log"
    block_log.write_text((CASES / "integration_tiny_block.log").read_text().replace("fast data 514.0 14.0",
                                                                                      "fast data 514.0 -4.0"))
    result = run_check(tmp_path / "work", block_log=block_log)
    assert result.returncode == 1
    assert "better than the block by more than 30 ps: data FF hold 38.0 ps" in result.stdout
