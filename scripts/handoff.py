#!/usr/bin/env python3
import argparse
import csv
import hashlib
import io
import pathlib
import re
import shutil
import subprocess
import sys

from clock_tree import CHECKS, SIDES, SLACK_COLUMNS, read_offsets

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
# Setup at SS and hold at FF of each side, as they stand in the hand-off list.
FIGURES = [(side, check, corner) for side in SIDES for check, corner in (("setup", "SS"), ("hold", "FF"))]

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
    "The offset list gives each scheduled offset from the core_clk mean register latency at SS, and the worst setup "
    "slack at SS and hold slack at FF of the paths that it serves. Its head names the run and the database they were "
    "measured on.",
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


def read_slack(path):
    database = None
    parasitics = None
    header = None
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.fullmatch(r"# database (\S+) sha256 ([0-9a-f]{64})", line)
            if match:
                database = match.groups()
            match = re.fullmatch(r"# parasitics (\S+)", line)
            if match:
                parasitics = match.group(1)
            continue
        fields = next(csv.reader([line]))
        if header is None:
            if fields != SLACK_COLUMNS:
                raise ValueError(f"{path} line {number}: header is {','.join(fields)}, expected "
                                 f"{','.join(SLACK_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(SLACK_COLUMNS):
            raise ValueError(f"{path} line {number}: {len(fields)} fields, expected {len(SLACK_COLUMNS)}")
        pin, side, check, corner, slack, start, end = fields
        if side not in SIDES or check not in CHECKS or corner not in ("SS", "FF"):
            raise ValueError(f"{path} line {number}: unknown side, check or corner {side} {check} {corner}")
        if slack != "none" and not (re.fullmatch(r"-?\d+(\.\d+)?", slack) and start and end):
            raise ValueError(f"{path} line {number}: slack {slack} from {start or '?'} to {end or '?'} does not read")
        value = None if slack == "none" else float(slack)
        if (pin, side, check, corner) in figures:
            raise ValueError(f"{path} line {number}: {pin} {side} {check} {corner} is given twice")
        figures[(pin, side, check, corner)] = (value, start, end)
    if header is None:
        raise ValueError(f"{path}: no header {','.join(SLACK_COLUMNS)}")
    if database is None:
        raise ValueError(f"{path}: no line naming the database and its sha256")
    if parasitics is None:
        raise ValueError(f"{path}: no line naming the parasitics")
    return database, parasitics, figures


def offset_list(offsets_file, latency_file, slack_file, database, digest, run):
    latency = read_latency(latency_file)
    if ("core_clk", "SS") not in latency:
        raise ValueError(f"{latency_file}: no core_clk mean at SS")
    offsets, problems = read_offsets(offsets_file)
    if problems:
        raise ValueError("\n".join(f"{offsets_file}: {problem}" for problem in problems))
    (measured_name, measured_digest), parasitics, figures = read_slack(slack_file)
    if measured_digest != digest:
        raise ValueError(f"{slack_file}: measured on {measured_name} sha256 {measured_digest}, not on the final "
                         f"database {database.name}")
    if parasitics != "spef":
        raise ValueError(f"{slack_file}: measured with {parasitics} parasitics, not the extracted ones")

    # Every listed pin needs all four figures, because a blank would read as a path that needs no margin.
    columns = []
    for side, check, corner in FIGURES:
        columns += [f"{SIDES[side]}_{check}_{corner.lower()}_{field}" for field in ("ps", "start", "end")]
    rows = []
    missing = []
    measured_pins = {key[0] for key in figures}
    for offset in offsets:
        if offset.pin not in measured_pins:
            missing.append(f"{offset.pin}: no slack in {slack_file.name}")
            continue
        row = [offset.pin, offset.clock, f"{offset.offset:g}", f"{offset.tolerance:g}", offset.reason]
        for side, check, corner in FIGURES:
            slack, start, end = figures.get((offset.pin, side, check, corner), (None, None, None))
            if slack is None:
                reason = "no constrained path" if start == "none" else f"not in {slack_file.name}"
                missing.append(f"{offset.pin}: {check} slack at {corner} of the {SIDES[side]} paths, {reason}")
                continue
            row += [f"{slack:.1f}", start, end]
        rows.append(row)
    if missing:
        raise ValueError("\n".join(missing))

    lines = [f"# Written by scripts/handoff.py from constraints/{DESIGN}.offsets.csv and what scripts/clock_tree.py",
             f"# measured with extracted parasitics on the final database of run {run}:",
             f"# {database.name} sha256 {digest}"]
    for corner in ("SS", "FF"):
        if ("core_clk", corner) in latency:
            registers, mean = latency[("core_clk", corner)]
            lines.append(f"# core_clk mean register latency at {corner}: {mean:.1f} ps over {registers} registers.")
    lines += ["# Slack in ps is the worst of the paths that the pin launches or captures, setup at SS and hold at FF,",
              "# each with the start and end of its worst path."]
    lines += [line for line in offsets_file.read_text().splitlines() if line.startswith("#")]
    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["pin", "clock", "offset_ps", "tolerance_ps", "reason"] + columns)
    writer.writerows(rows)
    return "\n".join(lines) + "\n" + table.getvalue()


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
    digest = None
    offsets = None
    if database.is_file():
        digest = sha256(database)
        try:
            offsets = offset_list(pathlib.Path(options.offsets), pathlib.Path(options.latency),
                                  pathlib.Path(options.slack), database, digest, options.run)
        except (OSError, ValueError) as error:
            problems += [f"{OFFSETS}: {line}" for line in str(error).splitlines()]
    else:
        problems.append(f"{database} is missing")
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
    descriptions[OFFSETS] = "scheduled core_clk offsets with their mean latency and the slack of their paths"
    lines = [f"Hand-off views of {DESIGN}", "",
             f"run          {options.run}", f"commit       {commit}",
             f"database     {database.name} sha256 {digest}",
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
    parser.add_argument("--slack", help="worst slack at the listed pins written by scripts/clock_tree.py --slack")
    parser.add_argument("--clock-tree-verdict", help="last line of the clock tree check that measured the latency")
    parser.add_argument("--run", default="unnamed")
    options = parser.parse_args(arguments)
    if options.action == "assemble":
        if not options.latency or not options.slack:
            parser.error("assemble needs --latency and --slack")
        return assemble(options)
    return commit_views(options)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
