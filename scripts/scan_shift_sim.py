#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reset_sim  # noqa: E402

ROOT = reset_sim.ROOT
HARNESS = "tests/cases/scan_shift_tb.v"
CHAINS = 16
EXTRA_CYCLES = 64
MAX_CYCLES = 4096  # the harness's pattern memory
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_GATE = re.compile(r"^AND2x")


class Failure(Exception):
    pass


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        body = re.search(r"^\s*module\s+lomond_dpdo\b.*?;(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
        if body is None:
            raise Failure("the netlist has no module lomond_dpdo")
        body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", body.group(1), flags=re.DOTALL)
        self.cells = {}
        self.loads = {}
        alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                alias[plain(match.group(1))] = plain(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
            if match is None or match.group(1) in ("input", "output", "wire", "inout"):
                continue
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
            self.cells[plain(match.group(2))] = (match.group(1), pins)
        self.alias = alias
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                    self.loads.setdefault(self.net(net), []).append((name, pin))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def reached(self, net, inversions, depth=0):
        # Scan inputs and scan outputs reached from a net through buffers, inverters and the output gates.
        found = []
        if depth > 32:
            return found
        net = self.net(net)
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(master) or INVERTER.match(master) or OUTPUT_GATE.match(master):
                output = pins.get("Y")
                if output:
                    found += self.reached(output, inversions + (1 if INVERTER.match(master) else 0), depth + 1)
        for port in [port for port, target in self.alias.items() if self.net(target) == net] + [net]:
            if re.fullmatch(r"scan_out\[\d+\]", port):
                found.append(("port", port, inversions))
        return found

    def trace(self, chain):
        # Returns the flop count and the total number of inversions from scan_in[chain] to scan_out[chain].
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        seen = set()
        while True:
            found = self.reached(net, 0)
            if len(found) != 1:
                what = ", ".join(name for _, name, _ in found) or "nothing"
                raise Failure(f"the netlist chain forks or stops after {flops} flops (reaches {what})")
            kind, name, extra = found[0]
            inversions += extra
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Failure(f"the netlist chain ends on {name}")
                return flops, inversions
            if name in seen:
                raise Failure(f"the netlist chain meets {name} a second time")
            seen.add(name)
            flops += 1
            inversions += 1
            net = self.cells[name][1].get("QN", "")


def write_netlist(database, target, log):
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{target}}}\n")
    target.unlink(missing_ok=True)
    result = reset_sim.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], 600, log)
    if result.returncode != 0 or not target.is_file():
        raise Failure(f"write_verilog from {database} failed, see {log}")


def physical_stubs(netlist, models, work):
    # Tap and fill cells have no model and no signal pins, so each gets an empty module.
    defined = set()
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    stubs = []
    for master in sorted({master for master, _ in netlist.cells.values()} - defined):
        if any(pins for other, pins in netlist.cells.values() if other == master):
            raise Failure(f"no model for {master}")
        stubs.append(f"module {master}();\nendmodule\n")
    path = work / "physical_cells.v"
    path.write_text("".join(stubs))
    return path


# CHECK
def judge(chain, length, inversions, inputs, outputs):
    # After edge c, scan_out shows the bit that entered length - 1 edges earlier, inverted once per inversion.
    flip = inversions % 2
    for cycle in range(length - 1, len(outputs)):
        seen = outputs[cycle][chain]
        expected = str(int(inputs[cycle - length + 1][chain]) ^ flip)
        if seen != expected:
            state = "unknown" if seen in "xz" else f"{seen}, expected {expected}"
            return f"scan_out[{chain}] is {state} after edge {cycle}"
    return None


def main(arguments):
    parser = argparse.ArgumentParser(prog="scan_shift_sim.py")
    parser.add_argument("design", nargs="?", default=str(ROOT / "build/flow/3_place.odb"),
                        help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    options = parser.parse_args(arguments)

    design = pathlib.Path(options.design)
    work = pathlib.Path(options.work)
    failed = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        inputs = [design, ROOT / HARNESS] + [ROOT / model for model in reset_sim.MACRO_MODELS]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Failure("missing " + ", ".join(missing))
        work.mkdir(parents=True, exist_ok=True)

        # NETLIST
        netlist_path = design
        if design.suffix == ".odb":
            netlist_path = work / "stitched.v"
            write_netlist(design.resolve(), netlist_path, work / "write_verilog.log")
        netlist_text = netlist_path.read_text()
        netlist = Netlist(netlist_text)
        traced = {}
        for chain in range(CHAINS):
            try:
                traced[chain] = netlist.trace(chain)
            except Failure as error:
                traced[chain] = error
        lengths = [value[0] for value in traced.values() if isinstance(value, tuple)]
        cycles = max(lengths, default=0) + EXTRA_CYCLES
        if cycles > MAX_CYCLES:
            raise Failure(f"the longest chain needs {cycles} cycles, the harness holds {MAX_CYCLES}")

        cells, thresholds = reset_sim.cell_models(netlist_text, work)
        macros = [ROOT / model for model in reset_sim.MACRO_MODELS]
        stubs = physical_stubs(netlist, cells + macros, work)
        print(f"scan_shift_sim: {netlist_path}, cell models for {', '.join(thresholds)}, {cycles} cycles")

        # PATTERN
        generator = random.Random(options.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        pattern_file = work / "pattern.hex"
        pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))

        # COMPILE
        image = work / "scan_shift.vvp"
        image.unlink(missing_ok=True)
        command = (["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(ROOT / HARNESS)]
                   + [str(path) for path in macros + cells] + [str(stubs), str(netlist_path)])
        result = reset_sim.run(command, 900, work / "compile.log")
        if result.returncode != 0 or not image.is_file():
            messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
            print("\n".join(messages[:40]))
            raise Failure(f"compile failed (exit {result.returncode}), see {work / 'compile.log'}")

        # SIMULATE
        result = reset_sim.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+pattern={pattern_file}"],
                               options.timeout, work / "simulate.log")
        samples = {}
        for line in result.stdout.splitlines():
            match = re.fullmatch(r"SHIFT (\d+) ([01xz]{16}) ([01xz]{16})", line.strip())
            if match:
                # Bit k of a vector is printed at position 15 - k.
                samples[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
        if result.returncode != 0 or f"SCAN_SHIFT DONE {cycles}" not in result.stdout:
            raise Failure(f"the simulation did not finish, see {work / 'simulate.log'}")
        if sorted(samples) != list(range(cycles)):
            raise Failure(f"the simulation printed {len(samples)} of {cycles} cycles")
        applied = [samples[cycle][0] for cycle in range(cycles)]
        if any(word != f"{value:016b}"[::-1] for word, value in zip(applied, pattern)):
            raise Failure("the harness applied another pattern than the one written")
        outputs = [samples[cycle][1] for cycle in range(cycles)]

        # VERDICTS
        for chain in range(CHAINS):
            value = traced[chain]
            if isinstance(value, Failure):
                tail = "".join(word[chain] for word in outputs[-EXTRA_CYCLES:])
                state = "unknown" if re.search("[xz]", tail) else "known"
                print(f"chain {chain:2d}  length ?             FAIL  {value}; scan_out[{chain}] {state} at the end")
                failed.append(chain)
                continue
            length, inversions = value
            problem = judge(chain, length, inversions, applied, outputs)
            flip = "inverted" if inversions % 2 else "true"
            print(f"chain {chain:2d}  length {length:<4d} {flip:<8s} {'FAIL' if problem else 'PASS'}"
                  + (f"  {problem}" if problem else ""))
            if problem:
                failed.append(chain)
    except Failure as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1
    except reset_sim.Failure as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1
    if failed:
        print(f"scan_shift_sim: FAIL: {len(failed)} of {CHAINS} chains")
        return 1
    print(f"scan_shift_sim: PASS: {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
