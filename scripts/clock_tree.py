#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# LIMITS
# Mean insertion and skew at SS in ps; apb_clk is taken as built.
LIMITS = {"core_clk": (350.0, 80.0), "fb_clk": (350.0, 80.0), "apb_clk": None}
OFFSET_CLOCKS = ("core_clk",)
OFFSET_RANGE_PS = 100.0
# A listed tolerance wider than this would let the offset drift by a quarter of the skew window unnoticed.
TOLERANCE_LIMIT_PS = 20.0
COLUMNS = ["pin", "clock", "offset_ps", "tolerance_ps", "reason"]
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"launch": "launched", "capture": "captured"}
CHECKS = ("setup", "hold")
SLACK_COLUMNS = ["pin", "side", "check", "corner", "slack_ps", "start", "end"]


class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, figure, passed, details=()):
        print(f"{name:<20} {figure}  {'PASS' if passed else 'FAIL'}")
        for detail in list(details)[:20]:
            print(f"{'':<22}{detail}")
        if len(details) > 20:
            print(f"{'':<22}... and {len(details) - 20} more")
        if not passed:
            self.failed.append(name)


# OFFSET LIST
def plain(name):
    # The database escapes brackets inside instance names; the list and the report leave the escapes out.
    return name.replace("\\", "")


class Offset:
    def __init__(self, pin, clock, offset, tolerance, reason):
        self.pin = pin
        self.clock = clock
        self.offset = offset
        self.tolerance = tolerance
        self.reason = reason


def read_offsets(path):
    if not path.is_file():
        return [], [f"{path}: no such file"]
    numbered = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
                if line.strip() and not line.lstrip().startswith("#")]
    if not numbered:
        return [], [f"{path}: no header line"]
    rows = list(csv.reader(line for _, line in numbered))
    header = [field.strip() for field in rows[0]]
    if header != COLUMNS:
        return [], [f"line {numbered[0][0]}: header is {','.join(header)}, expected {','.join(COLUMNS)}"]
    offsets = []
    problems = []
    seen = set()
    for (number, _), row in zip(numbered[1:], rows[1:]):
        if len(row) != len(COLUMNS):
            problems.append(f"line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            continue
        pin, clock, offset, tolerance, reason = [field.strip() for field in row]
        pin = plain(pin)
        try:
            offset = float(offset)
            tolerance = float(tolerance)
        except ValueError:
            problems.append(f"line {number}: offset_ps and tolerance_ps must be numbers")
            continue
        if not reason:
            problems.append(f"line {number}: {pin} has no reason")
        if not 0 < tolerance <= TOLERANCE_LIMIT_PS:
            problems.append(f"line {number}: {pin} has a tolerance of {tolerance:g} ps, allowed above 0 and up to "
                            f"{TOLERANCE_LIMIT_PS:g}")
        if pin in seen:
            problems.append(f"line {number}: {pin} is listed twice")
        seen.add(pin)
        offsets.append(Offset(pin, clock, offset, tolerance, reason))
    return offsets, problems


# MEASUREMENT
def run_openroad(options, pins):
    spef = options.spef_slow is not None
    environment = dict(
        os.environ,
        CLOCK_TREE_PLATFORM=str(options.platform),
        CLOCK_TREE_LIBRARIES=str(pathlib.Path(options.libraries).resolve()),
        CLOCK_TREE_DATABASE=str(pathlib.Path(options.database).resolve()),
        CLOCK_TREE_SDC=str(pathlib.Path(options.sdc).resolve()),
        CLOCK_TREE_PARASITICS="spef" if spef else options.parasitics,
        CLOCK_TREE_SPEF_SLOW=str(pathlib.Path(options.spef_slow).resolve()) if spef else "",
        CLOCK_TREE_SPEF_FAST=str(pathlib.Path(options.spef_fast).resolve()) if spef else "",
        CLOCK_TREE_WIRE_LAYER="" if options.clock_wire_layer == "none" else options.clock_wire_layer,
        CLOCK_TREE_PINS="\n".join(pins),
    )
    command = ["openroad", "-no_init", "-threads", str(options.threads), "-exit", str(ROOT / "scripts/clock_tree.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout, env=environment,
                            cwd=ROOT)
    output = result.stdout + result.stderr
    if options.log:
        pathlib.Path(options.log).write_text(output)
    return result.returncode, output


class Measurement:
    def __init__(self, output):
        self.clocks = {}
        self.arrivals = {}  # clock -> corner -> pin -> midway arrival (ps)
        self.sinks = set()
        self.srams = set()
        self.missing = []
        self.unclocked = []
        self.slacks = {}
        self.parasitics = None
        self.unparsed = []
        for line in output.splitlines():
            fields = line.split()
            if not fields or fields[0] not in ("SINK", "SLACK", "CLOCK", "PARASITICS"):
                continue
            try:
                self.take(fields)
            except (ValueError, IndexError):
                self.unparsed.append(line)

    def take(self, fields):
        kind = fields[0]
        if kind == "CLOCK" and len(fields) == 3:
            self.clocks[fields[1]] = fields[2] == "1"
        elif kind == "PARASITICS" and len(fields) == 2:
            self.parasitics = fields[1]
        elif kind == "SINK" and len(fields) == 7 and fields[2] in ("register", "sram"):
            _, pin, sink, clock, corner, early, late = fields
            pin = plain(pin)
            self.sinks.add(pin)
            if sink == "sram":
                self.srams.add(pin)
            if clock == "-":
                self.missing.append(pin)
            elif clock == "none":
                self.unclocked.append(pin)
            else:
                midway = (float(early) + float(late)) / 2
                self.arrivals.setdefault(clock, {}).setdefault(corner, {})[pin] = midway
        elif kind == "SLACK" and len(fields) == 8 and fields[2] in SIDES and fields[3] in CHECKS and \
                fields[4] in CORNERS:
            _, pin, side, check, corner, slack, start, end = fields
            value = None if slack == "-" else float(slack)
            self.slacks.setdefault(plain(pin), []).append((side, check, corner, value, plain(start), plain(end)))
        else:
            raise ValueError(" ".join(fields))

    def clock_of(self, pin):
        return sorted(clock for clock, corners in self.arrivals.items() if pin in corners.get("slow", {}))

    def register_mean(self, clock, corner):
        times = [time for pin, time in self.arrivals.get(clock, {}).get(corner, {}).items() if pin not in self.srams]
        return sum(times) / len(times) if times else None


# The mean is the registers' alone; the spread also covers the SRAM clock pins that are not listed.
def spread(times, mean):
    values = list(times.values())
    if not values or mean is None:
        return None
    low = min(values)
    high = max(values)
    return low, mean, high, high - low


# RULES
def check_clocks(measurement, report, offset_pins):
    print(f"{'clock':<10}{'corner':<8}{'sinks':>7}{'offsets':>9}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}  (ps)")
    problems = []
    for clock in LIMITS:
        if clock not in measurement.clocks:
            problems.append(f"{clock} is not defined by the constraints")
        elif not measurement.clocks[clock]:
            problems.append(f"{clock} is not propagated")
        for corner, label in CORNERS.items():
            times = measurement.arrivals.get(clock, {}).get(corner, {})
            kept = {pin: time for pin, time in times.items() if pin not in offset_pins.get(clock, ())}
            figures = spread(kept, measurement.register_mean(clock, corner))
            if figures is None:
                problems.append(f"{clock} reaches no register at {label}")
                continue
            low, mean, high, skew = figures
            print(f"{clock:<10}{label:<8}{len(kept):>7}{len(times) - len(kept):>9}{low:>9.1f}{mean:>9.1f}"
                  f"{high:>9.1f}{skew:>9.1f}")
    if measurement.missing:
        problems.append(f"{len(measurement.missing)} sinks are not in the timing graph: "
                        + ", ".join(measurement.missing[:5]))
    if measurement.unclocked:
        print(f"note: {len(measurement.unclocked)} sinks see no clock edge in this mode: "
              + ", ".join(sorted(measurement.unclocked)[:5]))
    report.line("clocks", f"{', '.join(LIMITS)} propagated, {len(measurement.sinks)} sinks", not problems, problems)


def check_limits(measurement, report, offset_pins):
    for clock, limits in LIMITS.items():
        if limits is None:
            continue
        insertion_limit, skew_limit = limits
        times = measurement.arrivals.get(clock, {}).get("slow", {})
        kept = {pin: time for pin, time in times.items() if pin not in offset_pins.get(clock, ())}
        figures = spread(kept, measurement.register_mean(clock, "slow"))
        if figures is None:
            report.line(f"{clock}_insertion", "no registers at SS", False)
            report.line(f"{clock}_skew", "no registers at SS", False)
            continue
        low, mean, high, skew = figures
        report.line(f"{clock}_insertion", f"mean {mean:.1f} ps at SS (min {low:.1f}, max {high:.1f}), "
                    f"limit {insertion_limit:.0f}", mean <= insertion_limit)
        outside = sorted(kept.items(), key=lambda item: -abs(item[1] - mean))
        details = [] if skew <= skew_limit else [f"{pin} {time - mean:+.1f} ps from the mean" for pin, time in outside]
        listed = len(times) - len(kept)
        report.line(f"{clock}_skew", f"{skew:.1f} ps at SS over {len(kept)} sinks ({listed} listed offsets left "
                    f"out), limit {skew_limit:.0f}", skew <= skew_limit, details)


def check_offsets(measurement, report, offsets, file_problems):
    report.line("offsets_file", f"{len(offsets)} offsets read", not file_problems, file_problems)

    wrong_clock = []
    for offset in offsets:
        built = measurement.clock_of(offset.pin)
        if offset.clock not in OFFSET_CLOCKS:
            wrong_clock.append(f"{offset.pin} is listed on {offset.clock}; offsets are allowed on "
                               f"{', '.join(OFFSET_CLOCKS)} only")
        elif built and offset.clock not in built:
            wrong_clock.append(f"{offset.pin} is listed on {offset.clock} but clocked by {', '.join(built)}")
    report.line("offset_clock", f"{len(offsets)} offsets, allowed on {', '.join(OFFSET_CLOCKS)}", not wrong_clock,
                wrong_clock)

    absent = [f"{offset.pin} is no register or SRAM clock pin of the design" for offset in offsets
              if offset.pin not in measurement.sinks]
    absent += [f"{offset.pin} sees no clock" for offset in offsets
               if offset.pin in measurement.sinks and not measurement.clock_of(offset.pin)]
    report.line("offset_pins", f"{len(offsets)} listed pins", not absent, absent)

    # An SRAM clock pin that is not listed runs at its clock's mean like a register, within half the skew limit on
    # either side, so that it alone cannot stretch a centred spread past the limit.
    listed = {offset.pin for offset in offsets if offset.clock in OFFSET_CLOCKS}
    stray = []
    unlisted = 0
    for pin in sorted(measurement.srams):
        if pin in listed:
            continue
        unlisted += 1
        if not measurement.clock_of(pin):
            stray.append(f"{pin} is not listed and sees no clock")
        for clock in measurement.clock_of(pin):
            if LIMITS.get(clock) is None:
                continue
            window = LIMITS[clock][1] / 2
            mean = measurement.register_mean(clock, "slow")
            if mean is None:
                stray.append(f"{pin}: {clock} has no registers at SS to take the mean from")
                continue
            difference = measurement.arrivals[clock]["slow"][pin] - mean
            if abs(difference) > window:
                stray.append(f"{pin} is not listed and arrives {difference:+.1f} ps from the {clock} mean, allowed "
                             f"within {window:.0f} ps")
    report.line("sram_clocks", f"{len(measurement.srams)} SRAM clock pins, {unlisted} not listed, those within half "
                f"the skew limit of their clock's mean at SS", not stray, stray)

    times = measurement.arrivals.get("core_clk", {})
    means = {corner: measurement.register_mean("core_clk", corner) for corner in CORNERS}
    if means["slow"] is None:
        report.line("offset_range", "no core_clk registers at SS to take the mean from", False)
        report.line("offset_match", "no core_clk registers at SS to take the mean from", False)
        return means

    far = []
    mismatched = []
    for offset in offsets:
        if abs(offset.offset) > OFFSET_RANGE_PS:
            far.append(f"{offset.pin} is listed at {offset.offset:+.1f} ps")
        built = times.get("slow", {}).get(offset.pin)
        if offset.clock != "core_clk" or built is None:
            continue
        difference = built - means["slow"]
        if abs(difference) > OFFSET_RANGE_PS:
            far.append(f"{offset.pin} is built at {difference:+.1f} ps")
        if abs(difference - offset.offset) > offset.tolerance:
            mismatched.append(f"{offset.pin}: built {difference:+.1f} ps, listed {offset.offset:+.1f} "
                              f"+- {offset.tolerance:g} ps")
    report.line("offset_range", f"{len(offsets)} offsets against the core_clk mean of {means['slow']:.1f} ps at SS, "
                f"allowed within {OFFSET_RANGE_PS:.0f} ps", not far, far)
    report.line("offset_match", f"{len(offsets)} offsets against the built tree at SS", not mismatched, mismatched)
    return means


def offset_table(measurement, offsets, means):
    listed = {offset.pin: offset for offset in offsets}
    pins = [offset.pin for offset in offsets] + sorted(measurement.srams - set(listed))
    rows = []
    for pin in pins:
        offset = listed.get(pin)
        clocks = [offset.clock] if offset else measurement.clock_of(pin)
        clock = clocks[0] if clocks else None
        built = {}
        for corner, label in CORNERS.items():
            time = measurement.arrivals.get(clock, {}).get(corner, {}).get(pin)
            mean = means.get(corner) if clock == "core_clk" else measurement.register_mean(clock, corner)
            if time is not None and mean is not None:
                built[label] = time - mean
        figures = ", ".join(f"{label} {value:+.1f} ps" for label, value in built.items())
        where = f"{figures} from the {clock} mean" if figures else f"nowhere on the {clock} tree"
        if offset:
            print(f"offset {pin}: listed {offset.offset:+.1f} +- {offset.tolerance:g} ps, built {where} ({offset.reason})")
        else:
            print(f"sram {pin}: not listed, built {where}")
        slacks = {}
        for side, check, corner, slack, start, end in measurement.slacks.get(pin, []):
            label = CORNERS.get(corner, corner)
            if slack is None:
                print(f"  {side:<8} {check:<6} {label}  no constrained path")
            else:
                print(f"  {side:<8} {check:<6} {label}  {slack:8.1f} ps  {start} -> {end}")
            slacks[(side, check, label)] = (slack, start, end)
        for side in SIDES:
            if any(key[0] == side and value[0] is not None for key, value in slacks.items()):
                rows.append((pin, clock, offset, built, side, slacks))
    return rows


def write_report(path, rows, database, parasitics):
    lines = [f"Worst slack of the paths that each SRAM clock pin and each listed pin launch and capture, measured on",
             f"{database.name} with {parasitics} parasitics. Offsets are given from the clock's mean register latency.",
             "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["pin", "clock", "listed (ps)", "built SS / FF (ps)", "paths", "setup SS (ps)", "hold SS (ps)",
              "hold FF (ps)", "worst setup path", "worst hold path at FF"]
    body = []
    for pin, clock, offset, built, side, slacks in rows:
        listed = f"{offset.offset:+.1f} +- {offset.tolerance:g}" if offset else "not listed"
        figures = " / ".join(f"{built[label]:+.1f}" if label in built else "-" for label in CORNERS.values())
        cells = [f"``{pin}``", clock or "-", listed, figures, SIDES[side]]
        for check, label in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
            slack = slacks.get((side, check, label), (None,))[0]
            cells.append("no path" if slack is None else f"{slack:.1f}")
        for check, label in (("setup", "SS"), ("hold", "FF")):
            slack, start, end = slacks.get((side, check, label), (None, "", ""))
            cells.append("" if slack is None else f"``{start}`` to ``{end}``")
        body.append(cells)
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    path.write_text("\n".join(lines) + "\n")


def write_latency(path, measurement, database):
    lines = [f"# Mean register latency of each clock in ps, midway between early and late, measured by",
             f"# scripts/clock_tree.py on {database.name} with {measurement.parasitics} parasitics.",
             "clock,corner,registers,mean_ps"]
    for clock in sorted(measurement.arrivals):
        for corner, label in CORNERS.items():
            mean = measurement.register_mean(clock, corner)
            if mean is None:
                continue
            registers = sum(1 for pin in measurement.arrivals[clock].get(corner, {}) if pin not in measurement.srams)
            lines.append(f"{clock},{label},{registers},{mean:.1f}")
    path.write_text("\n".join(lines) + "\n")


# SLACK FILE
def slack_rows(measurement, offsets):
    rows = []
    problems = []
    for offset in offsets:
        figures = {}
        for side, check, corner, slack, start, end in measurement.slacks.get(offset.pin, []):
            if (side, check, corner) in figures:
                problems.append(f"{offset.pin}: {side} {check} at {CORNERS[corner]} is measured twice")
            figures[(side, check, corner)] = (slack, start, end)
        if not figures:
            problems.append(f"{offset.pin}: no slack measured")
            continue
        for side in SIDES:
            for check in CHECKS:
                for corner, label in CORNERS.items():
                    if (side, check, corner) not in figures:
                        problems.append(f"{offset.pin}: no {check} slack at {label} of the {SIDES[side]} paths")
                        continue
                    slack, start, end = figures[(side, check, corner)]
                    if slack is None:
                        rows.append([offset.pin, side, check, label, "none", "none", "none"])
                    else:
                        rows.append([offset.pin, side, check, label, f"{slack:.1f}", start, end])
    return rows, problems


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_slack(path, rows, database, parasitics):
    with path.open("w", newline="") as file:
        file.write("# Worst slack in ps of the paths that each listed offset pin launches and captures, measured by\n"
                   "# scripts/clock_tree.py. A slack of none means that the timer found no constrained path.\n"
                   f"# database {database.name} sha256 {sha256(database)}\n"
                   f"# parasitics {parasitics}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(SLACK_COLUMNS)
        writer.writerows(rows)


def main(arguments):
    parser = argparse.ArgumentParser(prog="clock_tree.py")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/4_cts.odb"))
    parser.add_argument("--offsets", required=True, help="CSV with the columns " + ",".join(COLUMNS))
    parser.add_argument("--report", help="reStructuredText table of the offsets and their slack")
    parser.add_argument("--libraries", default=str(ROOT / "build/flow/libraries.tcl"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/lomond_dpdo.func.sdc"))
    parser.add_argument("--platform", default=str(FLOW_HOME / "platforms/asap7"))
    parser.add_argument("--parasitics", choices=["placement", "global_routing"], default="placement")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--clock-wire-layer", default="M5", help="layer for estimated clock wires, or none")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log", help="file for the openroad output")
    parser.add_argument("--latency", help="CSV of each clock's mean register latency at each corner")
    parser.add_argument("--slack", help="CSV of the worst slack at each listed offset pin, for the hand-off")
    options = parser.parse_args(arguments)

    if (options.spef_slow is None) != (options.spef_fast is None):
        print("clock_tree: give both --spef-slow and --spef-fast, or neither")
        return 2
    inputs = [("database", options.database), ("libraries", options.libraries), ("constraints", options.sdc),
              ("SPEF", options.spef_slow), ("SPEF", options.spef_fast)]
    for what, name in inputs:
        if name is not None and not pathlib.Path(name).is_file():
            print(f"clock_tree: no such {what} {name}")
            return 2
    database = pathlib.Path(options.database)
    print(f"clock_tree: {database}")

    offsets, file_problems = read_offsets(pathlib.Path(options.offsets))
    try:
        status, output = run_openroad(options, [offset.pin for offset in offsets])
    except FileNotFoundError:
        print("clock_tree: openroad is not on the PATH")
        return 2
    except subprocess.TimeoutExpired:
        print(f"clock_tree: openroad did not finish within {options.timeout} s")
        return 2
    measurement = Measurement(output)
    if status != 0 or measurement.unparsed or not measurement.sinks:
        print(f"clock_tree: openroad exited with {status}, {len(measurement.sinks)} sinks read")
        for line in measurement.unparsed[:5]:
            print(f"clock_tree: unparsed line: {line}")
        print("\n".join(output.splitlines()[-30:]))
        return 2
    print(f"clock_tree: {measurement.parasitics} parasitics, arrivals midway between early and late at each sink")

    if options.latency:
        write_latency(pathlib.Path(options.latency), measurement, database)
        print(f"clock_tree: mean latencies written to {options.latency}")

    report = Report()
    offset_pins = {}
    for offset in offsets:
        if offset.clock in OFFSET_CLOCKS:
            offset_pins.setdefault(offset.clock, set()).add(offset.pin)
    check_clocks(measurement, report, offset_pins)
    check_limits(measurement, report, offset_pins)
    means = check_offsets(measurement, report, offsets, file_problems)
    rows = offset_table(measurement, offsets, means)
    if options.report:
        write_report(pathlib.Path(options.report), rows, database, measurement.parasitics)
        print(f"clock_tree: slack table written to {options.report}")

    # A listed pin without every figure would leave a gap in the hand-off list, so no slack file is written then.
    slack_written = True
    if options.slack:
        slack, problems = slack_rows(measurement, offsets)
        if file_problems:
            problems.insert(0, f"{options.offsets} does not read cleanly")
        for problem in problems:
            print(f"clock_tree: {problem}")
        slack_written = not problems
        if slack_written:
            write_slack(pathlib.Path(options.slack), slack, database, measurement.parasitics)
            print(f"clock_tree: slack of {len(offsets)} listed pins written to {options.slack}")
    print(f"clock_tree: {len(report.failed)} failed" + (f" ({', '.join(report.failed)})" if report.failed else "")
          + ("" if slack_written else ", no slack file written"))
    if not slack_written:
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    sys.exit(main(arguments))
