#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram7_64x28.sv"]
HARNESS = "tests/cases/reset_sim_tb.v"

# The kit's cell models are the RVT ones only, and their flops switch in the same instant as the clock. The run-time
# copies give flop and latch outputs 10 ps, so a zero-delay clock buffer can never let new data race through to the
# next flop, and rename the modules for every threshold voltage that the netlist uses. The shared primitives are
# guarded by defines in the kit's files, so each copy keeps them.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


class Failure(Exception):
    pass


def cell_models(netlist_text, work):
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise Failure(f"no cell models in {CELL_MODELS}")
    thresholds = set(re.findall(r"\b\w+?_ASAP7_75t_([A-Z]+)\b", netlist_text)) | {"R"}
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    delayed = 0
    for source in sources:
        text, count = FLOP_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", source.read_text())
        delayed += count
        for threshold in sorted(thresholds):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            target = folder / f"{source.stem}_{threshold}.v"
            target.write_text(copy)
            written.append(target)
    if delayed == 0:
        raise Failure("found no flop output in the kit's sequential models to delay")
    return written, sorted(thresholds)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main(arguments):
    parser = argparse.ArgumentParser(prog="reset_sim.py")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/1_synth.v"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_sim"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    options = parser.parse_args(arguments)

    netlist = pathlib.Path(options.netlist)
    work = pathlib.Path(options.work)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        inputs = [netlist, ROOT / HARNESS] + [ROOT / model for model in MACRO_MODELS]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Failure("missing " + ", ".join(missing))
        netlist_text = netlist.read_text()
        if not re.search(r"^\s*module\s+lomond_dpdo\b", netlist_text, re.MULTILINE):
            raise Failure(f"{netlist} has no module lomond_dpdo")

        work.mkdir(parents=True, exist_ok=True)
        cells, thresholds = cell_models(netlist_text, work)
        print(f"reset_sim: {netlist}, cell models for {', '.join(thresholds)}")

        # SEQUENCES
        # 'own': each pin is held for RESET_CYCLES of its own clock, the shortest that the interface allows, from
        # power-up. 'together': the power-up sequence, in which all three pins are held for RESET_CYCLES of apb_clk.
        # Each is compiled and simulated on its own, and the check passes only if both do.
        failed = []
        for sequence, defines in (("own", []), ("together", ["-DRESET_TOGETHER"])):
            image = work / f"reset_sim_{sequence}.vvp"
            image.unlink(missing_ok=True)
            compile_command = (["iverilog", "-g2012", *defines, "-s", "reset_sim_tb", "-o", str(image),
                                str(ROOT / HARNESS)]
                               + [str(ROOT / model) for model in MACRO_MODELS] + [str(cell) for cell in cells]
                               + [str(netlist)])
            result = run(compile_command, 600, work / f"compile_{sequence}.log")
            # Icarus says 'sorry' for the kit's ifnone edge paths and drops only those delay paths.
            messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
            if result.returncode != 0 or not image.is_file():
                print("\n".join(messages[:40]))
                raise Failure(f"compile failed (exit {result.returncode}), see {work / f'compile_{sequence}.log'}")

            result = run(["vvp", "-n", str(image)], options.timeout, work / f"simulate_{sequence}.log")
            lines = result.stdout.splitlines()
            for line in lines:
                if line.startswith(("reset_sim:", "RESET_SIM")):
                    print(f"[{sequence}] {line}")
            verdicts = [line for line in lines if line.startswith("RESET_SIM ")]
            if result.returncode != 0:
                raise Failure(f"vvp exited {result.returncode}, see {work / f'simulate_{sequence}.log'}")
            if len(verdicts) != 1:
                raise Failure(f"the simulation gave no verdict, see {work / f'simulate_{sequence}.log'}")
            if not verdicts[0].startswith("RESET_SIM PASS"):
                failed.append(sequence)
        if failed:
            raise Failure(f"a control output is unknown after reset in the sequence {', '.join(failed)}")
    except Failure as error:
        print(f"reset_sim: FAIL: {error}")
        return 1
    print("reset_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
