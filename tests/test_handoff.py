import csv
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/handoff"
MODELS = ["slow", "fast", "shift_slow", "shift_fast"]


def build_folder(folder, model=CASES / "model_good.lib"):
    views = folder / "views"
    views.mkdir(parents=True)
    (folder / "6_final.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (folder / "6_final.odb").write_bytes(b"database")
    for suffix in (".v", ".pg.v", ".spef", ".lef", ".func.sdc", ".shift.sdc"):
        (views / f"lomond_dpdo{suffix}").write_text(f"view {suffix}\n")
    for name in MODELS:
        shutil.copyfile(CASES / "model_good.lib", views / f"lomond_dpdo_{name}.lib")
    shutil.copyfile(model, views / "lomond_dpdo_fast.lib")
    return folder


def assemble(build, out, latency=CASES / "latency.csv", slack=CASES / "slack.csv", offsets=CASES / "offsets.csv"):
    command = [sys.executable, str(ROOT / "scripts/handoff.py"), "assemble", "--build", str(build), "--out", str(out),
               "--latency", str(latency), "--slack", str(slack), "--offsets", str(offsets), "--run", "case-1",
               "--clock-tree-verdict", "clock_tree: 0 failed"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)


def offset_rows(path):
    return list(csv.DictReader(line for line in path.read_text().splitlines() if not line.startswith("#")))


def test_handoff_folder_and_manifest(tmp_path):
    build = build_folder(tmp_path / "build")
    result = assemble(build, tmp_path / "handoff")
    assert result.returncode == 0, result.stdout
    manifest = (tmp_path / "handoff/manifest.txt").read_text()
    assert "run          case-1" in manifest
    names = ["lomond_dpdo.gds", "lomond_dpdo.v", "lomond_dpdo.pg.v", "lomond_dpdo.spef", "lomond_dpdo.lef",
             "lomond_dpdo.func.sdc", "lomond_dpdo.shift.sdc", "lomond_dpdo.offsets.csv"] + \
        [f"lomond_dpdo_{name}.lib" for name in MODELS]
    for name in names:
        assert (tmp_path / "handoff" / name).is_file()
        assert f"\n{name} " in manifest
    offsets = (tmp_path / "handoff/lomond_dpdo.offsets.csv").read_text()
    assert "core_clk mean register latency at SS: 334.4 ps over 120 registers." in offsets
    assert "# Two offsets of a small case." in offsets


# OFFSET LIST
SHA256_OF_DATABASE = "3549b0028b75d981cdda2e573e9cb49dedc200185876df299f912b79f69dabd8"
LANE = "gen_lane[0].u_lane/u_acc_ram/u_macro/rclk"
PHASE = "u_obs_capture/gen_phase[1].u_ram/u_macro/rclk"


def test_offset_list_gives_slack(tmp_path):
    build = build_folder(tmp_path / "build")
    result = assemble(build, tmp_path / "handoff")
    assert result.returncode == 0, result.stdout
    path = tmp_path / "handoff/lomond_dpdo.offsets.csv"
    assert f"on the final database of run case-1:\n# 6_final.odb sha256 {SHA256_OF_DATABASE}\n" in path.read_text()
    rows = offset_rows(path)
    assert [row["pin"] for row in rows] == [LANE, PHASE]
    lane = rows[0]
    assert (lane["clock"], lane["offset_ps"], lane["tolerance_ps"]) == ("core_clk", "-85", "15")
    assert lane["reason"] == "launches the accumulator read into the add, captures the read address"
    assert lane["launched_setup_ss_ps"] == "20.0"
    assert lane["launched_setup_ss_start"] == "gen_lane[0].u_lane/u_acc_ram/u_macro/rdata_out[3]"
    assert lane["launched_setup_ss_end"] == "gen_lane[0].u_lane/total_i_reg[31]/D"
    assert lane["launched_hold_ff_ps"] == "190.0"
    assert lane["captured_setup_ss_ps"] == "350.0"
    assert lane["captured_hold_ff_ps"] == "5.0"
    assert lane["captured_hold_ff_start"] == "gen_lane[0].u_lane/acc_rd_addr_reg[1]/QN"
    assert rows[1]["captured_setup_ss_ps"] == "40.0"
    assert len(lane) == 17 and all(lane.values())


@pytest.mark.parametrize("case, problem", [
    ("slack_missing_pin.csv", f"{PHASE}: no slack in slack_missing_pin.csv"),
    ("slack_unparsed.csv", "slack_unparsed.csv line 17: 6 fields, expected 7"),
    ("slack_no_end.csv", "slack_no_end.csv line 4: header is pin,side,check,corner,slack_ps,start, expected"),
    ("slack_no_path.csv", f"{LANE}: hold slack at FF of the launched paths, no constrained path"),
    ("slack_blank.csv", "slack_blank.csv line 5: slack  from gen_lane[0].u_lane/u_acc_ram/u_macro/rdata_out[3]"),
])
def test_offset_list_without_a_figure_fails(tmp_path, case, problem):
    build = build_folder(tmp_path / "build")
    result = assemble(build, tmp_path / "handoff", slack=CASES / case)
    assert result.returncode == 1
    assert problem in result.stdout, result.stdout
    assert not (tmp_path / "handoff").exists()


def test_slack_of_another_database_fails(tmp_path):
    build = build_folder(tmp_path / "build")
    (build / "6_final.odb").write_bytes(b"another database")
    result = assemble(build, tmp_path / "handoff")
    assert result.returncode == 1
    assert f"measured on 6_final.odb sha256 {SHA256_OF_DATABASE}, not on the final database" in result.stdout


def test_slack_with_estimated_parasitics_fails(tmp_path):
    build = build_folder(tmp_path / "build")
    slack = tmp_path / "slack.csv"
    slack.write_text((CASES / "slack.csv").read_text().replace("# parasitics spef", "# parasitics placement"))
    result = assemble(build, tmp_path / "handoff", slack=slack)
    assert result.returncode == 1
    assert "measured with placement parasitics, not the extracted ones" in result.stdout


def test_model_without_leakage_fails(tmp_path):
    build = build_folder(tmp_path / "build", CASES / "model_no_leakage.lib")
    result = assemble(build, tmp_path / "handoff")
    assert result.returncode == 1
    assert "lomond_dpdo_fast.lib has no cell leakage" in result.stdout
    assert not (tmp_path / "handoff/manifest.txt").exists()


def test_missing_view_fails(tmp_path):
    build = build_folder(tmp_path / "build")
    (build / "views/lomond_dpdo.spef").unlink()
    result = assemble(build, tmp_path / "handoff")
    assert result.returncode == 1
    assert "lomond_dpdo.spef:" in result.stdout and "is missing or empty" in result.stdout


def test_latency_without_core_clk_fails(tmp_path):
    build = build_folder(tmp_path / "build")
    result = assemble(build, tmp_path / "handoff", CASES / "latency_no_core.csv")
    assert result.returncode == 1
    assert "no core_clk mean at SS" in result.stdout
