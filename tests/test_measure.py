import csv
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest
from test_handoff import assemble, build_folder

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIBRARIES = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_VARIANTS = ["good", "slvt", "hold", "no_core"]
TREE_VARIANTS = ["tree", "late", "sram_late"]


def verdicts_of(output):
    verdicts = {}
    for line in output.splitlines():
        match = re.match(r"^(\w+)\s+.*\s(PASS|FAIL)$", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
    return verdicts


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("measure")
    command = ["openroad", "-python", "-no_init", "-exit", str(ROOT / "tests/cases/tiny_measure.py"), "--", str(folder),
               *CELL_VARIANTS, *TREE_VARIANTS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


# DESIGN FIGURES

def measure_design(database):
    command = ["openroad", "-python", "-no_init", "-exit", str(ROOT / "scripts/measure_design.py"), "--", str(database)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    return result, verdicts_of(result.stdout)


def test_measure_good_design_passes(databases):
    result, verdicts = measure_design(databases / "good.odb")
    assert result.returncode == 0, result.stdout
    assert verdicts == {"utilization": "PASS", "slvt": "PASS", "hold_buffers": "PASS"}
    # Twelve logic cells, one hold buffer and one cell named like a threshold: 3 of 14 are SLVT.
    assert "3 of 14" in result.stdout
    assert "1 named hold<N>" in result.stdout


@pytest.mark.parametrize("variant, line", [("slvt", "slvt"), ("hold", "hold_buffers"), ("no_core", "utilization")])
def test_measure_rule_broken(databases, variant, line):
    result, verdicts = measure_design(databases / f"{variant}.odb")
    assert verdicts[line] == "FAIL", result.stdout
    assert [name for name, verdict in verdicts.items() if verdict == "FAIL"] == [line]
    assert result.returncode == 1


def test_measure_missing_database(tmp_path):
    result, verdicts = measure_design(tmp_path / "4_cts.odb")
    assert result.returncode != 0
    assert "no such database" in result.stdout
    assert not verdicts


def test_measure_unreadable_database(tmp_path):
    database = tmp_path / "4_cts.odb"
    database.write_bytes(b"not a database\n" * 64)
    result, verdicts = measure_design(database)
    assert result.returncode != 0
    assert not verdicts


# CLOCK TREE
# Slow and fast RVT libraries of the cells in the tiny trees, and constraints shaped like the functional SDC.
SLOW = ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "fakeram7_64x28.lib"]
FAST = ["asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz", "fakeram7_64x28.lib"]
CONSTRAINTS = """create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fb_clk -period 4000 [get_ports fb_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
"""
HEADER = "pin,clock,offset_ps,tolerance_ps,reason\n"


@pytest.fixture(scope="module")
def timing(tmp_path_factory):
    folder = tmp_path_factory.mktemp("timing")
    slow = " ".join(str(LIBRARIES / name) for name in SLOW)
    fast = " ".join(str(LIBRARIES / name) for name in FAST)
    (folder / "libraries.tcl").write_text(f"set slow_libraries {{{slow}}}\nset fast_libraries {{{fast}}}\n")
    (folder / "func.sdc").write_text(CONSTRAINTS)
    return folder


def clock_tree(database, timing, rows, tmp_path, *extra, header=HEADER, environment=None):
    offsets = tmp_path / "offsets.csv"
    offsets.write_text(header + "".join(row + "\n" for row in rows))
    command = [sys.executable, str(ROOT / "scripts/clock_tree.py"), str(database), "--offsets", str(offsets),
               "--libraries", str(timing / "libraries.tcl"), "--sdc", str(timing / "func.sdc"), "--threads", "1",
               "--timeout", "120", *[str(item) for item in extra]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=180, cwd=ROOT, env=environment)
    return result, verdicts_of(result.stdout)


def failures(verdicts):
    return sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")


# The late register stands about 58 ps after the core_clk mean at SS in the tree variant, and about 150 ps in the
# late one.
LATE = 'gen_late[0].u_late/CLK,core_clk,{offset},{tolerance},"late capture of the test register"'


def test_clock_tree_listed_offset_passes(databases, timing, tmp_path):
    report = tmp_path / "offsets.rst"
    result, verdicts = clock_tree(databases / "tree.odb", timing, [LATE.format(offset=58, tolerance=10)], tmp_path,
                                  "--report", report)
    assert result.returncode == 0, result.stdout
    assert not failures(verdicts) and len(verdicts) == 11, result.stdout
    assert re.search(r"^core_clk +SS +9 +1 ", result.stdout, re.MULTILINE), result.stdout
    # One row for the paths that each pin launches and one for those it captures, the unlisted macro's too.
    table = report.read_text()
    assert table.count("   * - ``gen_late[0].u_late/CLK``") == 2
    assert table.count("   * - ``u_ram/u_macro/clk``") == 2
    assert "``u_core_0/QN`` to ``gen_late[0].u_late/D``" in table
    assert "``gen_late[0].u_late/QN`` to ``u_core_1/D``" in table
    assert "``u_ram/u_macro/rd_out[0]`` to ``u_core_3/D``" in table


def test_clock_tree_offset_on_fb_clk(databases, timing, tmp_path):
    rows = [LATE.format(offset=58, tolerance=10), 'u_fb_1/CLK,fb_clk,0,10,"feedback register"']
    result, verdicts = clock_tree(databases / "tree.odb", timing, rows, tmp_path)
    assert failures(verdicts) == ["offset_clock"], result.stdout
    assert result.returncode == 1


def test_clock_tree_offset_beyond_range(databases, timing, tmp_path):
    result, verdicts = clock_tree(databases / "late.odb", timing, [LATE.format(offset=150, tolerance=15)], tmp_path)
    assert failures(verdicts) == ["offset_range"], result.stdout
    assert result.returncode == 1


def test_clock_tree_listed_pin_absent(databases, timing, tmp_path):
    rows = [LATE.format(offset=58, tolerance=10), 'u_absent/CLK,core_clk,20,10,"no such register"']
    result, verdicts = clock_tree(databases / "tree.odb", timing, rows, tmp_path)
    assert failures(verdicts) == ["offset_pins"], result.stdout
    assert "u_absent/CLK is no register or SRAM clock pin" in result.stdout


def test_clock_tree_offset_off_the_tree(databases, timing, tmp_path):
    result, verdicts = clock_tree(databases / "tree.odb", timing, [LATE.format(offset=20, tolerance=10)], tmp_path)
    assert failures(verdicts) == ["offset_match"], result.stdout
    assert result.returncode == 1


def test_clock_tree_unlisted_sink_outside_skew(databases, timing, tmp_path):
    result, verdicts = clock_tree(databases / "late.odb", timing, [], tmp_path)
    assert failures(verdicts) == ["core_clk_skew"], result.stdout
    pattern = r"^ +gen_late\[0\]\.u_late/CLK \+\d+\.\d ps from the mean"
    assert re.search(pattern, result.stdout, re.MULTILINE), result.stdout


# In the sram_late variant the macro's clock pin stands about 50 ps after the mean, beyond half the skew limit.
def test_clock_tree_unlisted_sram_off_the_mean(databases, timing, tmp_path):
    result, verdicts = clock_tree(databases / "sram_late.odb", timing, [LATE.format(offset=58, tolerance=10)],
                                  tmp_path)
    assert failures(verdicts) == ["sram_clocks"], result.stdout
    assert re.search(r"u_ram/u_macro/clk is not listed and arrives \+\d+\.\d ps from the core_clk mean",
                     result.stdout), result.stdout
    assert result.returncode == 1


def test_clock_tree_listed_sram_off_the_mean_passes(databases, timing, tmp_path):
    rows = [LATE.format(offset=58, tolerance=10), 'u_ram/u_macro/clk,core_clk,50,10,"test macro read, late"']
    result, verdicts = clock_tree(databases / "sram_late.odb", timing, rows, tmp_path)
    assert not failures(verdicts), result.stdout
    assert result.returncode == 0


def test_clock_tree_bad_offset_file(databases, timing, tmp_path):
    rows = ['gen_late[0].u_late/CLK,core_clk,58,,"no tolerance"', 'u_core_0/CLK,core_clk,10,50,""']
    result, verdicts = clock_tree(databases / "tree.odb", timing, rows, tmp_path)
    assert "offsets_file" in failures(verdicts), result.stdout
    for problem in ("must be numbers", "has no reason", "tolerance of 50"):
        assert problem in result.stdout, result.stdout


def test_clock_tree_missing_database(timing, tmp_path):
    result, verdicts = clock_tree(tmp_path / "4_cts.odb", timing, [], tmp_path)
    assert result.returncode != 0
    assert "no such database" in result.stdout
    assert not verdicts


def test_clock_tree_unreadable_database(timing, tmp_path):
    database = tmp_path / "4_cts.odb"
    database.write_bytes(b"not a database\n" * 64)
    result, verdicts = clock_tree(database, timing, [], tmp_path)
    assert result.returncode != 0
    assert not verdicts


SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "lomond_dpdo"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET no_such_net 1.0
*CONN
*I u_nothing:A I
*CAP
1 no_such_net 1.0
*END
"""


def test_clock_tree_spef_naming_absent_nets(databases, timing, tmp_path):
    spef = tmp_path / "absent.spef"
    spef.write_text(SPEF)
    spefs = ["--spef-slow", spef, "--spef-fast", spef]
    result, verdicts = clock_tree(databases / "tree.odb", timing, [], tmp_path, *spefs)
    assert result.returncode != 0
    assert "the SPEF files do not read cleanly" in result.stdout
    assert not verdicts


# SLACK FILE
# The slack file of the listed pins, which the hand-off reads, and its way through scripts/handoff.py.
def slack_rows(path):
    return list(csv.DictReader(line for line in path.read_text().splitlines() if not line.startswith("#")))


def test_clock_tree_slack_file(databases, timing, tmp_path):
    slack = tmp_path / "slack.csv"
    result, verdicts = clock_tree(databases / "tree.odb", timing, [LATE.format(offset=58, tolerance=10)], tmp_path,
                                  "--slack", slack)
    assert result.returncode == 0, result.stdout
    text = slack.read_text()
    digest = hashlib.sha256((databases / "tree.odb").read_bytes()).hexdigest()
    assert f"# database tree.odb sha256 {digest}\n# parasitics placement\n" in text
    rows = slack_rows(slack)
    assert len(rows) == 8 and {row["pin"] for row in rows} == {"gen_late[0].u_late/CLK"}
    figures = {(row["side"], row["check"], row["corner"]): row for row in rows}
    launched = figures[("launch", "setup", "SS")]
    assert (launched["start"], launched["end"]) == ("gen_late[0].u_late/QN", "u_core_1/D")
    captured = figures[("capture", "hold", "FF")]
    assert (captured["start"], captured["end"]) == ("u_core_0/QN", "gen_late[0].u_late/D")
    assert all(re.fullmatch(r"-?\d+\.\d", row["slack_ps"]) for row in rows), text


def test_clock_tree_slack_missing_pin(databases, timing, tmp_path):
    slack = tmp_path / "slack.csv"
    rows = [LATE.format(offset=58, tolerance=10), 'u_absent/CLK,core_clk,20,10,"no such register"']
    result, _ = clock_tree(databases / "tree.odb", timing, rows, tmp_path, "--slack", slack)
    assert result.returncode == 2, result.stdout
    assert "u_absent/CLK: no slack measured" in result.stdout
    assert not slack.exists()


def test_clock_tree_slack_missing_column(databases, timing, tmp_path):
    slack = tmp_path / "slack.csv"
    result, _ = clock_tree(databases / "tree.odb", timing, ['gen_late[0].u_late/CLK,core_clk,58,"late capture"'],
                           tmp_path, "--slack", slack, header="pin,clock,offset_ps,reason\n")
    assert result.returncode == 2, result.stdout
    assert "offsets.csv does not read cleanly" in result.stdout
    assert not slack.exists()


# A stand-in for openroad replays a measurement in which one SLACK line has lost its end.
def test_clock_tree_slack_unparsed_line(timing, tmp_path):
    folder = tmp_path / "bin"
    folder.mkdir()
    replay = folder / "openroad"
    replay.write_text(f"#!/bin/sh\ncat {ROOT / 'tests/cases/clock_tree_unparsed.log'}\n")
    replay.chmod(0o755)
    database = tmp_path / "6_final.odb"
    database.write_bytes(b"database")
    slack = tmp_path / "slack.csv"
    environment = dict(os.environ, PATH=f"{folder}:{os.environ['PATH']}")
    result, verdicts = clock_tree(database, timing, ['u_ram/u_macro/clk,core_clk,80,10,"test macro read, late"'],
                                  tmp_path, "--slack", slack, environment=environment)
    assert result.returncode == 2, result.stdout
    assert "unparsed line: SLACK u_ram/u_macro/clk capture setup slow 500.000 u_core_0/QN" in result.stdout
    assert not verdicts
    assert not slack.exists()


def test_clock_tree_slack_in_the_handoff_list(databases, timing, tmp_path):
    build = build_folder(tmp_path / "build")
    shutil.copyfile(databases / "tree.odb", build / "6_final.odb")
    spef = ROOT / "tests/cases/tiny_tree.spef"
    latency = tmp_path / "latency.csv"
    slack = tmp_path / "slack.csv"
    result, _ = clock_tree(build / "6_final.odb", timing, [LATE.format(offset=58, tolerance=10)], tmp_path,
                           "--spef-slow", spef, "--spef-fast", spef, "--latency", latency, "--slack", slack)
    assert result.returncode == 0, result.stdout

    result = assemble(build, tmp_path / "handoff", latency=latency, slack=slack, offsets=tmp_path / "offsets.csv")
    assert result.returncode == 0, result.stdout
    measured = {(row["side"], row["check"], row["corner"]): row for row in slack_rows(slack)}
    (listed,) = slack_rows(tmp_path / "handoff/lomond_dpdo.offsets.csv")
    assert listed["pin"] == "gen_late[0].u_late/CLK"
    for side, prefix in (("launch", "launched"), ("capture", "captured")):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            row = measured[(side, check, corner)]
            column = f"{prefix}_{check}_{corner.lower()}"
            assert listed[f"{column}_ps"] == row["slack_ps"]
            assert (listed[f"{column}_start"], listed[f"{column}_end"]) == (row["start"], row["end"])
