#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# TARGETS
UTILIZATION_PLAN_PCT = 52.0
SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 10.0

# repair_timing -hold names each buffer it inserts hold<N>, inside the module of the pin it serves.
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")
SLVT = re.compile(r"_SL$")


class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, figure, passed, details=()):
        print(f"{name:<12} {figure}  {'PASS' if passed else 'FAIL'}")
        for detail in details:
            print(f"{'':<14}{detail}")
        if not passed:
            self.failed.append(name)


def area(master):
    return master.getWidth() * master.getHeight()


def corner_count(points):
    # A core made from rows repeats its corners and lines them up along every row end.
    kept = [point for index, point in enumerate(points) if point != points[index - 1]]
    changed = True
    while changed and len(kept) > 3:
        changed = False
        simpler = []
        for index, point in enumerate(kept):
            before = simpler[-1] if simpler else kept[index - 1]
            after = kept[(index + 1) % len(kept)]
            if (point[0] - before[0]) * (after[1] - point[1]) == (point[1] - before[1]) * (after[0] - point[0]):
                changed = True
                continue
            simpler.append(point)
        kept = simpler
    return len(kept)


def polygon_area(points):
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


# CELL CLASSES
# Fill and decap cells are CORE SPACER in the kit's LEF and count nowhere. Tap cells are standard cells.
def classify(block):
    macros = []
    cells = []
    taps = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() == "CORE_SPACER":
            continue
        elif master.getType() == "CORE_WELLTAP":
            taps.append(inst)
        else:
            cells.append(inst)
    return macros, cells, taps


def check_utilization(block, report, macros, cells, taps):
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    core = polygon_area(points) if len(set(points)) >= 3 else 0
    if core == 0:
        report.line("utilization", "the core polygon cannot be read", False)
        return
    units = block.getDbUnitsPerMicron() ** 2
    cell_area = sum(area(inst.getMaster()) for inst in cells + taps)
    macro_area = sum(area(inst.getMaster()) for inst in macros)
    corners = corner_count(points)
    shape = "L" if corners == 6 else f"polygon of {corners} corners"
    figure = (f"{100.0 * (cell_area + macro_area) / core:.2f}% of the core {shape} ({core / units:.1f} um2): "
              f"standard cells with taps {cell_area / units:.1f} um2, macros {macro_area / units:.1f} um2, "
              f"fill left out; planned {UTILIZATION_PLAN_PCT:.0f}% at RTL freeze, no limit")
    report.line("utilization", figure, True)


def check_slvt(report, cells):
    if not cells:
        report.line("slvt", "no standard cells", False)
        return
    slvt = [inst for inst in cells if SLVT.search(inst.getMaster().getName())]
    share = 100.0 * len(slvt) / len(cells)
    figure = (f"{share:.2f}% of standard cells ({len(slvt)} of {len(cells)}, taps and fill left out), "
              f"limit {SLVT_LIMIT_PCT:.0f}%")
    report.line("slvt", figure, share <= SLVT_LIMIT_PCT)


def check_hold_buffers(block, report, cells, taps):
    standard = cells + taps
    if not standard:
        report.line("hold_buffers", "no standard cells", False)
        return
    units = block.getDbUnitsPerMicron() ** 2
    buffers = [inst for inst in cells if HOLD_BUFFER.search(inst.getName())]
    buffer_area = sum(area(inst.getMaster()) for inst in buffers)
    total = sum(area(inst.getMaster()) for inst in standard)
    share = 100.0 * buffer_area / total
    masters = {}
    for inst in buffers:
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    figure = (f"{share:.2f}% of standard-cell area, {len(buffers)} named hold<N> with {buffer_area / units:.1f} of "
              f"{total / units:.1f} um2 (logic, clock tree, repair buffers and taps counted, macros and fill "
              f"left out), limit under {HOLD_LIMIT_PCT:.0f}%")
    details = [", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))]
    report.line("hold_buffers", figure, share < HOLD_LIMIT_PCT, details if buffers else ())


def main(arguments):
    parser = argparse.ArgumentParser(prog="measure_design.py")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/4_cts.odb"))
    options = parser.parse_args(arguments)

    try:
        import odb
    except ImportError:
        print("measure_design: needs OpenROAD's Python (openroad -python -exit scripts/measure_design.py -- ...)")
        return 2

    path = pathlib.Path(options.database)
    if not path.is_file() or path.stat().st_size == 0:
        print(f"measure_design: {path}: no such database")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"measure_design: {path}: the database holds no block")
        return 2
    block = chip.getBlock()
    print(f"measure_design: {path}")

    report = Report()
    macros, cells, taps = classify(block)
    check_utilization(block, report, macros, cells, taps)
    check_slvt(report, cells)
    check_hold_buffers(block, report, cells, taps)
    print(f"measure_design: {len(report.failed)} failed" + (f" ({', '.join(report.failed)})" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    sys.exit(main(arguments))
