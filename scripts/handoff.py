#!/usr/bin/env python3
import argparse
import csv
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DESIGN = "lomond_dpdo"
MODELS = ["slow", "fast", "shift_slow", "shift_fast"]
CORNERS = {"slow": "SS, 0.63 V, 100 C", "fast": "FF, 0.77 V, 0 C"}

# FILES
# Name in the hand-off folder, source under the build folder, and what it holds.
FILES = [
    (f"{DESIGN}.gds", "6_final.gds", "layout stream of the final database"),
    (f"{DESIGN}.v", f"views/{DESIGN}.v", "netlist without taps, fillers and decaps"),
    (f"{DESIGN}.pg.v", f"views/{DESIGN}.pg.v", "netlist with supply pins and every cell, for LVS"),
    (f"{DESIGN}.spef", f"views/{DESIGN}.spef", "extracted parasitics, the same file for the slow and the fast corner"),
    (f"{DESIGN}.lef", f"views/{DESIGN}.lef", "abstract of the L"),
    (f"{DESIGN}.func.sdc", f"views/{DESIGN}.func.sdc", "functional constraints as read on the final layout"),
    (f"{DESIGN}.shift.sdc", f"views/{DESIGN}.shift.sdc", "scan shift constraints as read on the final layout"),
] + [
    (f"{DESIGN}_{model}.lib", f"views/{DESIGN}_{model}.lib",
     f"timing model, {'scan shift' if model.startswith('shift') else 'functional mode'}, "
     f"{CORNERS[model.split('_')[-1]]}")
    for model in MODELS
]
OFFSETS = f"{DESIGN}.offsets.csv"

# The small text views that are committed under handoff/ and compared with the rebuilt ones.
COMMITTED = [f"{DESIGN}.lef", f"{DESIGN}.func.sdc", f"{DESIGN}.shift.sdc", OFFSETS] + \
    [f"{DESIGN}_{model}.lib" for model in MODELS]

NOTES = [
    "The kit's extraction rules hold one process corner, so the one SPEF serves the slow and the fast corner. There is "
    "no separate fast-corner extraction.",
    "The SRAM macros have typical-only Liberty models. Every arc of the timing models that passes through an SRAM macro "
    "is an estimate. The SRAM arcs carry a 10% derate at every corner.",
    "The timing models give the L outline's area. Their leakage is that of the standard cells at the model's corner, "
    "from the timer with the mode's case settings, because the SRAM models carry no power. It is an estimate.",
    "The functional models hold no scan_clk arcs, because test_mode and scan_clk are held at 0 in that mode. The shift "
    "models hold the scan_clk arcs alone.",
    "The offset list gives each scheduled offset from the core_clk mean register latency at SS, which is stated at its "
    "head as measured on the final database.",
]


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return None
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


# CHECKS
def check_model(path):
    text = path.read_text()
    problems = []
    if not re.search(r"^\s*area\s*:\s*[0-9.]+\s*;", text, re.MULTILINE):
        problems.append(f"{path.name} has no cell area")
    if not re.search(r"^\s*cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", text, re.MULTILINE):
        problems.append(f"{path.name} has no cell leakage")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if f"timing_type : {kind};" not in text:
            problems.append(f"{path.name} has no {kind} arc")
    if not re.search(r"clock\s*:\s*true\s*;", text):
        problems.append(f"{path.name} has no clock pin")
    return problems


def read_latency(path):
    rows = [row for row in csv.reader(line for line in path.read_text().splitlines() if not line.startswith("#"))]
    if not rows or rows[0] != ["clock", "corner", "registers", "mean_ps"]:
        raise ValueError(f"{path}: no header clock,corner,registers,mean_ps")
    latency = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise ValueError(f"{path}: unreadable row {','.join(row)}")
        latency[(row[0], row[1])] = (int(row[2]), float(row[3]))
    return latency


def offsets_with_latency(offsets, latency_file, database):
    latency = read_latency(latency_file)
    if ("core_clk", "SS") not in latency:
        raise ValueError(f"{latency_file}: no core_clk mean at SS")
    lines = [f"# Written by scripts/handoff.py from constraints/{DESIGN}.offsets.csv and the mean latencies that",
             f"# scripts/clock_tree.py measured on {database} with its extracted parasitics."]
    for corner in ("SS", "FF"):
        if ("core_clk", corner) in latency:
            registers, mean = latency[("core_clk", corner)]
            lines.append(f"# core_clk mean register latency at {corner}: {mean:.1f} ps over {registers} registers.")
    return "\n".join(lines) + "\n" + offsets.read_text()


# HAND-OFF FOLDER
def assemble(options):
    build = pathlib.Path(options.build)
    out = pathlib.Path(options.out)
    problems = []
    sources = [(name, build / source, what) for name, source, what in FILES]
    for name, source, _ in sources:
        if not source.is_file() or source.stat().st_size == 0:
            problems.append(f"{name}: {source} is missing or empty")
    for model in MODELS:
        source = build / f"views/{DESIGN}_{model}.lib"
        if source.is_file():
            problems += check_model(source)
    database = build / "6_final.odb"
    if not database.is_file():
        problems.append(f"{database} is missing")
    offsets = None
    try:
        offsets = offsets_with_latency(pathlib.Path(options.offsets), pathlib.Path(options.latency), database.name)
    except (OSError, ValueError) as error:
        problems.append(f"{OFFSETS}: {error}")
    commit = commit_of(ROOT)
    if commit is None:
        problems.append("the commit cannot be read from git")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print(f"handoff: FAIL, {len(problems)} problems, no manifest written")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        if stale.is_file():
            stale.unlink()
    for name, source, _ in sources:
        shutil.copyfile(source, out / name)
    (out / OFFSETS).write_text(offsets)

    descriptions = {name: what for name, _, what in FILES}
    descriptions[OFFSETS] = "scheduled core_clk offsets with the mean latency they refer to"
    lines = [f"Hand-off views of {DESIGN}", "",
             f"run          {options.run}", f"commit       {commit}",
             f"database     {database.name} sha256 {sha256(database)}",
             f"clock tree   {options.clock_tree_verdict or 'no verdict given'}", "",
             f"{'file':<28} {'bytes':>12}  sha256 / contents"]
    for name in [name for name, _, _ in FILES] + [OFFSETS]:
        path = out / name
        lines.append(f"{name:<28} {path.stat().st_size:>12}  {sha256(path)}")
        lines.append(f"{'':<43}{descriptions[name]}")
    lines += ["", "Notes"] + [f"- {note}" for note in NOTES]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(FILES) + 1} files and manifest.txt in {out}, run {options.run}, commit {commit}")
    return 0


def commit_views(options):
    out = pathlib.Path(options.out)
    target = ROOT / "handoff"
    missing = [name for name in COMMITTED if not (out / name).is_file()]
    if missing or not (out / "manifest.txt").is_file():
        print(f"handoff: {out} is incomplete ({', '.join(missing) or 'manifest.txt'}), run make handoff first")
        return 1
    target.mkdir(exist_ok=True)
    for name in COMMITTED:
        shutil.copyfile(out / name, target / name)
    print(f"handoff: {len(COMMITTED)} views copied to {target}")
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(prog="handoff.py")
    parser.add_argument("action", choices=["assemble", "commit"])
    parser.add_argument("--build", default=str(ROOT / "build/flow"))
    parser.add_argument("--out", default=str(ROOT / "build/flow/handoff"))
    parser.add_argument("--offsets", default=str(ROOT / f"constraints/{DESIGN}.offsets.csv"))
    parser.add_argument("--latency", help="mean latencies written by scripts/clock_tree.py --latency")
    parser.add_argument("--clock-tree-verdict", help="last line of the clock tree check that measured the latency")
    parser.add_argument("--run", default="unnamed")
    options = parser.parse_args(arguments)
    if options.action == "assemble":
        if not options.latency:
            parser.error("assemble needs --latency")
        return assemble(options)
    return commit_views(options)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
