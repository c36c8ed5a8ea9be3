import pathlib
import shutil
import subprocess
import sys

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


def assemble(build, out, latency=CASES / "latency.csv"):
    command = [sys.executable, str(ROOT / "scripts/handoff.py"), "assemble", "--build", str(build), "--out", str(out),
               "--latency", str(latency), "--run", "case-1", "--clock-tree-verdict", "clock_tree: 0 failed"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)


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
    assert offsets.endswith((ROOT / "constraints/lomond_dpdo.offsets.csv").read_text())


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
