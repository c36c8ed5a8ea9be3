"""Reads the block's LEF abstract and Liberty models as a chip team would, through a wrapper, and reports port slack."""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
SESSION = ROOT / "scripts/integration/integration_check.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}
KIT_LIBERTY = {"slow": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "fast": "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"}
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
# The block counts its port delays from its reference register's clock with the 5% derate on it (about 17 ps on
# core_clk at SS), which the wrapper's ideal clocks leave out and a chip run carries on its own tree, and the scalar
# checks leave out about 6 ps of input slew. A lead beyond 30 ps is a fault of the models or of their reading.
LEAD_TOLERANCE = 30.0
# The reset rows are two readings of one latency-free bound and are compared by eye (integration-3).
LEAD_EXEMPT = {"resets"}
# A timer with ideal clocks takes the min path off setup arcs and the max path off hold arcs, so the two must be equal
# for the budgets to count from one clock.
PATH_SPREAD = 0.1
# The model's check arcs are nominal and lack the block's 5% on the data path and on the clock path to the port
# register.
OCV = 0.05
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


def expand(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# PORT LISTS
def wrapper_ports(path, top):
    text = path.read_text()
    match = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{path.name}: no module {top}")
    ports = set()
    for direction, high, low, name in re.findall(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", match.group(1)):
        ports.update(expand(name, high or None, low or None))
    return ports


def lef_ports(path, block):
    text = path.read_text()
    match = re.search(rf"^MACRO\s+{block}\b(.*?)^END\s+{block}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path.name}: no MACRO {block}")
    ports = set()
    for name, body, end in re.findall(r"^[ \t]*PIN[ \t]+(\S+)(.*?)^[ \t]*END[ \t]+(\S+)", match.group(1), re.S | re.M):
        if end != name:
            raise CheckError(f"{path.name}: PIN {name} ends as {end}")
        if not re.search(r"USE\s+(POWER|GROUND)\b", body):
            ports.add(name)
    return ports


def liberty_ports(path, block):
    text = path.read_text()
    match = re.search(rf"cell\s*\(\s*\"?{block}\"?\s*\)", text)
    if not match:
        raise CheckError(f"{path.name}: no cell {block}")
    return set(re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text[match.end():]))


def clock_tree_paths(path):
    """Rising-edge min_clock_tree_path and max_clock_tree_path of each clock pin in the model, which needs both."""
    text = path.read_text()
    found = {}
    for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        sides = found.setdefault(pin, {})
        for side, arc in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\n      \}", body, re.S):
            rise = re.search(r"cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", arc)
            try:
                sides[side] = float(rise.group(1))
            except (AttributeError, ValueError):
                raise CheckError(f"{path.name}: {side}_clock_tree_path of {pin} has no rising value that reads")
    if not found:
        raise CheckError(f"{path.name}: no clock pin")
    for pin, sides in found.items():
        if set(sides) != {"min", "max"} or not all(math.isfinite(value) for value in sides.values()):
            raise CheckError(f"{path.name}: clock pin {pin} has no min and max clock tree path")
        if abs(sides["max"] - sides["min"]) > PATH_SPREAD:
            raise CheckError(f"{path.name}: clock pin {pin} has min and max clock tree paths "
                             f"{sides['min']:.1f} and {sides['max']:.1f} ps")
    return found


def check_arcs(path):
    """Largest setup and smallest hold constraint of the model's input pins, by related clock pin."""
    text = path.read_text()
    found = {}
    braces = re.compile(r"[{}]")
    for start in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, end = 1, start.end()
        while depth:
            brace = braces.search(text, end)
            if not brace:
                raise CheckError(f"{path.name}: a timing group does not close")
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        body = text[start.end():end]
        kind = re.search(r"timing_type\s*:\s*(setup|hold)_(?:rising|falling)\s*;", body)
        if not kind:
            continue
        side = kind.group(1)
        clock = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", body)
        tables = re.findall(r"(?:rise|fall)_constraint\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body)
        values = [[float(value) for value in re.findall(NUMBER, table)] for table in tables]
        if not clock or not values or not all(values):
            raise CheckError(f"{path.name}: a {side} arc has no related pin or no value that reads")
        values = [value for table in values for value in table]
        sides = found.setdefault(clock.group(1), {})
        if side in sides:
            values.append(sides[side])
        sides[side] = max(values) if side == "setup" else min(values)
    return found


def clock_margins(paths, arcs):
    """Setup and hold margin of each clock pin for the OCV that the model's check arcs lack.

    The clock path to a port register is about one clock tree path. A setup arc is the data path less the clock path
    plus the setup time, and a hold arc the clock path less the data path plus the hold time, so no data path is longer
    than one clock tree path plus the largest setup arc, or less the smallest hold arc. Each margin is 5% of that data
    path and of the clock path, which is 10% of the clock tree path while the data path is the shorter one.
    """
    found = {}
    for pin, sides in paths.items():
        tree = sides["max"]
        setup = max(arcs.get(pin, {}).get("setup", 0.0), 0.0)
        hold = max(-arcs.get(pin, {}).get("hold", 0.0), 0.0)
        found[pin] = (OCV * (2 * tree + setup), OCV * (2 * tree + hold))
    return found


# TECHNOLOGY
def chip_technology(work):
    """The kit's technology LEF with the OVERLAP layer that the abstract needs, as the integration notes ask."""
    source = PLATFORM / "lef/asap7_tech_1x_201209.lef"
    text = source.read_text()
    match = re.search(r"^LAYER\s", text, re.M)
    if not match:
        raise CheckError(f"{source}: no LAYER statement")
    if not re.search(r"^[ \t]*TYPE\s+OVERLAP", text, re.M):
        text = text[:match.start()] + "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n" + text[match.start():]
    path = work / "chip_tech.lef"
    path.write_text(text)
    return path


def slack_lines(text, mode):
    slacks = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["SLACK", mode] and len(fields) == 6:
            slacks[(fields[2], fields[3])] = (fields[4], fields[5])
    return slacks


def leads(wrapper, block):
    found = []
    for (corner, group), figures in wrapper.items():
        if group in LEAD_EXEMPT or (corner, group) not in block:
            continue
        for side, mine, own in zip(("setup", "hold"), figures, block[(corner, group)]):
            if "none" in (mine, own):
                continue
            lead = float(mine) - float(own)
            if lead > LEAD_TOLERANCE:
                found.append(f"{group} {CORNERS[corner]} {side} {lead:.1f} ps")
    return found


def run_session(environment, log):
    command = ["openroad", "-no_init", "-threads", "2", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if re.match(r"(READ|PORTS) FAIL|\[ERROR|Error", line):
            raise CheckError(f"{log.name}: {line.strip()}")
    if result.returncode:
        raise CheckError(f"{log.name}: openroad exited {result.returncode}")
    slacks = slack_lines(result.stdout, environment["CHECK_MODE"])
    if not slacks:
        raise CheckError(f"{log.name}: no slack reported")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--liberty-slow", required=True, type=pathlib.Path)
    parser.add_argument("--liberty-fast", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--wrapper", type=pathlib.Path, default=ROOT / "scripts/integration/lomond_dpdo_wrapper.v")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "scripts/integration/lomond_dpdo_wrapper.sdc")
    parser.add_argument("--top", default="lomond_dpdo_wrapper")
    parser.add_argument("--block", default="lomond_dpdo")
    parser.add_argument("--groups", default="", help="port groups as a Tcl list of name, direction and patterns")
    parser.add_argument("--database", type=pathlib.Path, help="block database, for its own timing at the ports")
    parser.add_argument("--spef", type=pathlib.Path, help="extracted parasitics of the database")
    parser.add_argument("--libraries", type=pathlib.Path, help="libraries.tcl of the build")
    parser.add_argument("--block-sdc", type=pathlib.Path, default=ROOT / "constraints/lomond_dpdo.func.sdc")
    parser.add_argument("--block-log", type=pathlib.Path, help="a block session's log, in place of --database")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    liberty = {"slow": options.liberty_slow, "fast": options.liberty_fast}

    try:
        for path in [options.lef, *liberty.values(), options.wrapper, options.sdc]:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")

        # PORTS
        expected = wrapper_ports(options.wrapper, options.top)
        views = {options.lef.name: lef_ports(options.lef, options.block)}
        for corner, path in liberty.items():
            views[path.name] = liberty_ports(path, options.block)
        for name, ports in views.items():
            missing = sorted(expected - ports)
            # The timing model lists the supplies as plain inputs without arcs.
            extra = sorted(ports - expected - {"VDD", "VSS"})
            if missing or extra:
                raise CheckError(f"{name}: ports missing {missing[:8]}, not in the wrapper {extra[:8]}")
            print(f"ports {name}: {len(ports & expected)} match the wrapper")

        # CLOCK TREE PATHS AND MARGINS
        insertion = {corner: clock_tree_paths(path) for corner, path in liberty.items()}
        margins = {corner: clock_margins(insertion[corner], check_arcs(path)) for corner, path in liberty.items()}

        # WRAPPER AT EACH CORNER
        # The wrapper SDC adds each clock pin's margins, from the model of the corner read, to its uncertainty.
        technology = chip_technology(options.work)
        wrapper = {}
        for corner in CORNERS:
            figures = " ".join(f"{pin} {{{setup!r} {hold!r}}}"
                               for pin, (setup, hold) in sorted(margins[corner].items()))
            environment = {
                "CHECK_MODE": "wrapper", "CHECK_CORNERS": corner, "CHECK_TECH_LEF": str(technology),
                "CHECK_CELL_LEFS": " ".join(str(PLATFORM / "lef" / name) for name in CELL_LEFS),
                "CHECK_BLOCK_LEF": str(options.lef.resolve()),
                "CHECK_CELL_LIBERTY": str(PLATFORM / "lib/NLDM" / KIT_LIBERTY[corner]),
                "CHECK_BLOCK_LIBERTY": str(liberty[corner].resolve()), "CHECK_WRAPPER": str(options.wrapper.resolve()),
                "CHECK_TOP": options.top, "CHECK_GROUPS": options.groups, "CHECK_SDC": str(options.sdc.resolve()), "PLATFORM_DIR": str(PLATFORM),
                "CHECK_CLOCK_MARGINS": figures,
            }
            wrapper.update(run_session(environment, options.work / f"wrapper_{corner}.log"))

        # BLOCK AT ITS OWN PORTS
        block = {}
        if options.database:
            if not options.libraries or not options.libraries.is_file():
                raise CheckError("the block's timing needs --libraries")
            if not options.database.is_file():
                raise CheckError(f"{options.database}: no such file")
            environment = {
                "CHECK_MODE": "block", "CHECK_CORNERS": "slow fast", "CHECK_DATABASE": str(options.database.resolve()),
                "CHECK_SPEF": str(options.spef.resolve()) if options.spef else "",
                "CHECK_LIBRARIES": str(options.libraries.resolve()), "CHECK_SDC": str(options.block_sdc.resolve()),
                "PLATFORM_DIR": str(PLATFORM), "PROJECT_ROOT": str(ROOT),
            }
            block = run_session(environment, options.work / "block.log")
        elif options.block_log:
            if not options.block_log.is_file():
                raise CheckError(f"{options.block_log}: no such file")
            block = slack_lines(options.block_log.read_text(), "block")
            if not block:
                raise CheckError(f"{options.block_log.name}: no slack reported")
    except CheckError as error:
        print(f"integration_check: FAIL: {error}")
        return 1

    # REPORT
    for corner, pins in insertion.items():
        figures = ", ".join(f"{pin} {sides['min']:.1f}/{sides['max']:.1f} ps" for pin, sides in sorted(pins.items()))
        print(f"model clock tree path {CORNERS[corner]} (min/max, rise): {figures}")
        figures = ", ".join(f"{pin} {setup:.1f}/{hold:.1f} ps"
                            for pin, (setup, hold) in sorted(margins[corner].items()))
        print(f"wrapper margin {CORNERS[corner]} (setup/hold): {figures}")
    print(f"{'group':<10} {'corner':<6} {'wrapper setup':>14} {'wrapper hold':>13} {'block setup':>12} {'block hold':>11}")
    for (corner, group), (setup, hold) in wrapper.items():
        own_setup, own_hold = block.get((corner, group), ("-", "-"))
        print(f"{group:<10} {CORNERS[corner]:<6} {setup:>14} {hold:>13} {own_setup:>12} {own_hold:>11}")
    ahead = leads(wrapper, block)
    if ahead:
        print(f"integration_check: FAIL: the wrapper reads better than the block by more than {LEAD_TOLERANCE:.0f} ps: "
              + ", ".join(ahead))
        return 1
    print("integration_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
