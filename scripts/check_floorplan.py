#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0  # one 1.08 um step of the outline moves it by about 0.7 points
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
STRAP_LAYERS = {"M5", "M6", "M7"}
RAIL_LAYERS = {"M1", "M2"}
SUPPLY_PIN_LAYER = "M7"
CHAINS = {"core_clk": 14, "fb_clk": 1, "apb_clk": 1}
EDGE_REACH_UM = 2.16  # a macro within this distance of a core edge stands on that edge
FANOUT_LIMIT = 32

PIN_SIDES = [
    ("notch", ("core_clk", "core_rst_n", "ref_*", "cap_*")),
    ("west", ("fb_clk", "fb_rst_n", "obs_*")),
    ("south", ("apb_*", "irq", "scan_*", "test_mode")),
]

# MACRO PLAN
MACRO_GROUPS = {
    "capture": ("*u_obs_capture*gen_phase*u_macro", "fakeregfile_128x64", 4, 4),
    "lane": ("*gen_lane*u_acc_ram*u_macro", "fakeregfile_128x64", 4, 6),
    "history": ("*u_bl_filter*u_history*u_macro", "fakeregfile_128x64", 1, 1),
    "reference": ("*u_ref_capture*u_ram_*u_macro", "fakeram_256x64", 2, 2),
    "coefficients": ("*u_residual*u_coef_ram*u_macro", "fakeram7_64x28", 1, 1),
}

# Only R0 and MY keep the macros' M4 supply pins under the M5 straps. With the kit's abstracts R0 puts the pins on the
# west side and MY on the east side.
MACRO_PLACES = [
    ("capture", "west edge", "MY", "east"),
    ("lane", "north edge of the west arm", "MY", "east"),
    ("lane", "south edge of the south arm", "R0", "west"),
    ("reference", "under the notch", "R0", "west"),
    ("history", "middle of the L", "MY", "east"),
    ("coefficients", "middle of the L", "R0", "west"),
]

# CELL CLASSES
FLOP = re.compile(r"^(ASYNC_)?(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)x")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx")
OUTPUT_GATE = re.compile(r"^AND2x")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FIRST_STAGES = [("lomond_sync", "sync_stage1"), ("lomond_reset_sync", "pin_stage1")]


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def line(self, name, figure, passed, details=()):
        self.count += 1
        print(f"{name:<16} {figure}  {'PASS' if passed else 'FAIL'}")
        for detail in list(details)[:20]:
            print(f"{'':<18}{detail}")
        if len(details) > 20:
            print(f"{'':<18}... and {len(details) - 20} more")
        if not passed:
            self.failed.append(name)

    def fail(self, name, reason):
        self.line(name, reason, False)


class SettingError(Exception):
    pass


# GEOMETRY
def collinear(first, second, third):
    return (second[0] - first[0]) * (third[1] - second[1]) == (second[1] - first[1]) * (third[0] - second[0])


def simplify(points):
    # Drops repeated and collinear corners, which a core made from rows has at every row.
    kept = []
    for point in points:
        point = tuple(point)
        if kept and kept[-1] == point:
            continue
        while len(kept) >= 2 and collinear(kept[-2], kept[-1], point):
            kept.pop()
        kept.append(point)
    if len(kept) > 1 and kept[0] == kept[-1]:
        kept.pop()
    while len(kept) > 2 and collinear(kept[-2], kept[-1], kept[0]):
        kept.pop()
    while len(kept) > 2 and collinear(kept[-1], kept[0], kept[1]):
        kept.pop(0)
    return kept


class Outline:
    """An L: the box x0..x1, y0..y1 less the northeast notch above yi and right of xi."""

    def __init__(self, x0, y0, x1, y1, xi, yi):
        self.x0, self.y0, self.x1, self.y1, self.xi, self.yi = x0, y0, x1, y1, xi, yi

    @classmethod
    def from_points(cls, points):
        points = simplify(points)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        if len(points) == 4:
            return None, "a rectangle with no notch"
        inner = [(x, y) for x, y in points if x0 < x < x1 and y0 < y < y1]
        if len(points) != 6 or len(inner) != 1:
            return None, f"not an L ({len(points)} corners)"
        xi, yi = inner[0]
        expected = {(x0, y0), (x1, y0), (x1, yi), (xi, yi), (xi, y1), (x0, y1)}
        if set(points) != expected:
            return None, "an L whose notch is not at the northeast corner"
        return cls(x0, y0, x1, y1, xi, yi), ""

    def notch(self):
        return (self.xi, self.yi, self.x1, self.y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0) - (self.x1 - self.xi) * (self.y1 - self.yi)

    def contains(self, box):
        x0, y0, x1, y1 = box
        inside_box = x0 >= self.x0 and y0 >= self.y0 and x1 <= self.x1 and y1 <= self.y1
        return inside_box and not overlaps(box, self.notch())

    def edges(self):
        # name, fixed coordinate axis, value, span, side of the die the pin must lie on
        return [
            ("south", "y", self.y0, (self.x0, self.x1), "above"),
            ("east", "x", self.x1, (self.y0, self.yi), "left"),
            ("notch south inner edge", "y", self.yi, (self.xi, self.x1), "below"),
            ("notch west inner edge", "x", self.xi, (self.yi, self.y1), "left"),
            ("north", "y", self.y1, (self.x0, self.xi), "below"),
            ("west", "x", self.x0, (self.y0, self.y1), "right"),
        ]

    def edges_of(self, box):
        x0, y0, x1, y1 = box
        found = []
        for name, axis, value, (low, high), side in self.edges():
            if axis == "x":
                touches = (side == "right" and x0 == value) or (side == "left" and x1 == value)
                within = low <= y0 and y1 <= high
            else:
                touches = (side == "above" and y0 == value) or (side == "below" and y1 == value)
                within = low <= x0 and x1 <= high
            if touches and within:
                found.append(name)
        return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# DATABASE
class Design:
    def __init__(self, path):
        import odb

        if not path.is_file() or path.stat().st_size == 0:
            raise FileNotFoundError(f"{path}: no such database")
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path}: the database holds no block")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.um = self.block.getDbUnitsPerMicron()
        self.instances = list(self.block.getInsts())
        self.macros = [inst for inst in self.instances if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.instances if not inst.getMaster().isBlock()]
        rows = list(self.block.getRows())
        self.rows = rows
        self.site_width = rows[0].getSite().getWidth() if rows else None
        self.row_height = rows[0].getSite().getHeight() if rows else None
        self._die = None
        self._core = None

    def microns(self, value):
        return value / self.um

    def outline(self, which):
        polygon = self.block.getDieAreaPolygon() if which == "die" else self.block.getCoreAreaPolygon()
        points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
        if len(set(points)) < 3:
            return None, f"no {which} area"
        return Outline.from_points(points)

    def die(self):
        if self._die is None:
            self._die = self.outline("die")
        return self._die

    def core(self):
        if self._core is None:
            self._core = self.outline("core")
        return self._core


def need_outline(design, which):
    outline, reason = design.die() if which == "die" else design.core()
    if outline is None:
        raise SettingError(f"the {which} is {reason}")
    return outline


# SETTINGS
def flow_texts(root):
    texts = {}
    for path in sorted((root / "flow").rglob("*.tcl")) + sorted((root / "flow").glob("*.mk")):
        text = path.read_text()
        texts[path.relative_to(root).as_posix()] = re.sub(r"\\\n", " ", text)
    if not texts:
        raise SettingError(f"no flow scripts under {root / 'flow'}")
    return texts


def code_lines(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


def halo_setting(root):
    found = {}
    for name, text in flow_texts(root).items():
        for line in code_lines(text):
            if not re.match(r"(tapcell|cut_rows)\b", line):
                continue
            for axis in ("x", "y"):
                match = re.search(rf"-halo_width_{axis}\s+(\S+)", line)
                if match is None:
                    continue
                try:
                    found.setdefault(axis, []).append((float(match.group(1)), name))
                except ValueError:
                    raise SettingError(f"{name}: halo '{match.group(1)}' is not a number")
    if "x" not in found or "y" not in found:
        raise SettingError("no -halo_width_x and -halo_width_y on tapcell or cut_rows in flow/")
    return max(found["x"])[0], max(found["y"])[0], sorted({name for values in found.values() for _, name in values})


def routing_settings(root):
    settings = []
    for name, text in flow_texts(root).items():
        for line in code_lines(text):
            if line.startswith("set_routing_layers"):
                for option in ("signal", "clock"):
                    match = re.search(rf"-{option}\s+\{{?\s*(\S+?)\s*-\s*(\S+?)\s*\}}?(\s|$)", line)
                    if match:
                        settings.append((f"{name} -{option}", match.group(1), match.group(2)))
            match = re.match(r"(export\s+)?(MIN|MAX)_ROUTING_LAYER\s*\??[:?]?=\s*(\S+)", line)
            if match:
                settings.append((f"{name} {match.group(2)}_ROUTING_LAYER", match.group(3), match.group(3)))
    return settings


# OUTLINE
def check_outline(design, report, _root):
    die, reason = design.die()
    if die is None:
        report.fail("outline", f"the die is {reason}")
        return
    core, core_reason = design.core()
    if design.site_width is None:
        report.fail("outline", "no rows, so no site to measure against")
        return
    box_width = die.x1 - die.x0
    box_height = die.y1 - die.y0
    notch_width = die.x1 - die.xi
    notch_height = die.y1 - die.yi
    width_error = abs(notch_width - NOTCH_WIDTH_SHARE * box_width)
    height_error = abs(notch_height - NOTCH_HEIGHT_SHARE * box_height)
    problems = []
    # The outline's edges lie on a grid of four rows and twenty sites, so a share can miss by half a step of it.
    outline_step = 4 * design.row_height
    if width_error > outline_step / 2:
        problems.append(f"notch width is {design.microns(width_error):.3f} um off 40%, more than half an outline step")
    if height_error > outline_step / 2:
        problems.append(f"notch height is {design.microns(height_error):.3f} um off 45%, more than half an outline step")
    if core is None:
        problems.append(f"the core is {core_reason}")
    else:
        margins_x = [core.x0 - die.x0, die.x1 - core.x1, die.xi - core.xi]
        margins_y = [core.y0 - die.y0, die.y1 - core.y1, die.yi - core.yi]
        if max(margins_x) - min(margins_x) > design.site_width or max(margins_y) - min(margins_y) > design.row_height:
            problems.append("the core is not the die L inset by one margin: x margins "
                            + " ".join(f"{design.microns(value):.3f}" for value in margins_x) + ", y margins "
                            + " ".join(f"{design.microns(value):.3f}" for value in margins_y) + " um")
    figure = (f"die L {design.microns(box_width):.3f} x {design.microns(box_height):.3f} um, notch "
              f"{design.microns(notch_width):.3f} x {design.microns(notch_height):.3f} um "
              f"({100 * notch_width / box_width:.2f}% x {100 * notch_height / box_height:.2f}%)")
    report.line("outline", figure, not problems, problems)


def check_notch(design, report, _root):
    die = need_outline(design, "die")
    core = need_outline(design, "core")
    notch = die.notch()
    problems = []
    rows_out = [row.getName() for row in design.rows if not core.contains(box_of(row.getBBox()))]
    problems += [f"row {name} leaves the core L" for name in rows_out]
    instances_in = [inst.getName() for inst in design.instances
                    if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch)]
    problems += [f"instance {name} lies in the notch" for name in instances_in]
    pins_in = []
    for bterm in design.block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(box_of(shape), notch) for shape in bpin.getBoxes()):
                pins_in.append(bterm.getName())
    problems += [f"pin {name} lies in the notch" for name in pins_in]
    figure = (f"{len(design.rows)} rows, {len(design.instances)} instances: "
              f"{len(rows_out)} rows outside the core L, {len(instances_in)} instances and {len(pins_in)} pins in the notch")
    report.line("notch", figure, not problems, problems)


# UTILIZATION
def utilization(design):
    core = need_outline(design, "core")
    cell_area = 0
    counted_as_scan = 0
    for inst in design.cells:
        master = inst.getMaster()
        match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", master.getName())
        if match:
            twin = design.db.findMaster(f"SDFHx{match.group(1)}_{match.group(2)}")
            if twin is not None:
                master = twin
                counted_as_scan += 1
        cell_area += master.getWidth() * master.getHeight()
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in design.macros)
    return 100.0 * (cell_area + macro_area) / core.area(), counted_as_scan


def check_utilization(design, report, _root, floorplan):
    # Flops not yet swapped count at their scan twin's area, because the outline is sized for the scan design.
    figure_floorplan, counted = utilization(floorplan)
    figure = f"{figure_floorplan:.2f}% of the core L in {floorplan.path.name}"
    if counted:
        figure += f" ({counted} flops at scan area)"
    if floorplan.path != design.path:
        figure_placed, _ = utilization(design)
        figure += f", {figure_placed:.2f}% in {design.path.name}"
    figure += f", target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.1f}%"
    report.line("utilization", figure, abs(figure_floorplan - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


# MACROS
def check_halo(design, report, root):
    halo_x, halo_y, sources = halo_setting(root)
    if not design.macros:
        raise SettingError("the database has no macros")
    unplaced = [inst for inst in design.cells if not inst.isPlaced()]
    if unplaced:
        report.fail("halo", f"{len(unplaced)} standard cells are not placed, so the halo cannot be judged")
        return
    dx = round(halo_x * design.um)
    dy = round(halo_y * design.um)
    zones = [(inst.getName(), grow(box_of(inst.getBBox()), dx, dy)) for inst in design.macros]
    problems = []
    for inst in design.cells:
        box = box_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) inside the halo of {name}")
    figure = (f"{len(design.cells)} cells against {len(design.macros)} macros, halo {halo_x:g} x {halo_y:g} um "
              f"({', '.join(sources)}): {len(problems)} inside")
    report.line("halo", figure, not problems, problems)


def check_macro_inside(design, report, _root):
    core = need_outline(design, "core")
    if not design.macros:
        raise SettingError("the database has no macros")
    problems = [f"{inst.getName()} is not placed" for inst in design.macros if not inst.isPlaced()]
    problems += [f"{inst.getName()} leaves the core L" for inst in design.macros
                 if inst.isPlaced() and not core.contains(box_of(inst.getBBox()))]
    report.line("macro_inside", f"{len(design.macros)} macros, {len(problems)} outside the core L", not problems,
                problems)


def macro_group(inst):
    for group, (pattern, master, _, _) in MACRO_GROUPS.items():
        if fnmatch.fnmatchcase(inst.getName(), pattern) and inst.getMaster().getName() == master:
            return group
    return None


def pin_facing(inst):
    box = box_of(inst.getBBox())
    centre_x, centre_y = centre(box)
    sum_x = sum_y = pins = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin_x, pin_y = centre(box_of(iterm.getBBox()))
        sum_x += pin_x
        sum_y += pin_y
        pins += 1
    if not pins:
        return None
    offset_x = (sum_x / pins - centre_x) / (box[2] - box[0])
    offset_y = (sum_y / pins - centre_y) / (box[3] - box[1])
    if abs(offset_x) >= abs(offset_y):
        return "east" if offset_x > 0 else "west"
    return "north" if offset_y > 0 else "south"


def where(design, core, box):
    reach = round(EDGE_REACH_UM * design.um)
    places = set()
    if box[0] - core.x0 <= reach:
        places.add("west edge")
    if core.y1 - box[3] <= reach and box[2] <= core.xi:
        places.add("north edge of the west arm")
    if box[1] - core.y0 <= reach and box[0] >= core.xi:
        places.add("south edge of the south arm")
    if box[3] <= core.yi and box[0] >= core.xi:
        places.add("under the notch")
    on_edge = (box[0] - core.x0 <= reach or box[1] - core.y0 <= reach or core.x1 - box[2] <= reach
               or (core.y1 - box[3] <= reach and box[0] < core.xi) or (core.yi - box[3] <= reach and box[2] > core.xi)
               or (core.xi - box[2] <= reach and box[3] > core.yi))
    if not on_edge:
        places.add("middle of the L")
    return places


def check_orientation(design, report, _root):
    core = need_outline(design, "core")
    problems = []
    counts = {group: 0 for group in MACRO_GROUPS}
    for inst in sorted(design.macros, key=lambda item: item.getName()):
        group = macro_group(inst)
        if group is None:
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) is in no group of the plan")
            continue
        counts[group] += 1
        places = where(design, core, box_of(inst.getBBox()))
        facing = pin_facing(inst)
        orientation = inst.getOrient()
        plans = [plan for plan in MACRO_PLACES if plan[0] == group]
        if not any(plan[1] in places for plan in plans):
            problems.append(f"{inst.getName()} is not on the {' or '.join(plan[1] for plan in plans)}")
            continue
        plan = next(plan for plan in plans if plan[1] in places)
        if orientation != plan[2] or facing != plan[3]:
            problems.append(f"{inst.getName()} on the {plan[1]} is {orientation} with pins facing {facing}, "
                            f"planned {plan[2]} facing {plan[3]}")
    for group, (_, master, low, high) in MACRO_GROUPS.items():
        if not low <= counts[group] <= high:
            problems.append(f"{counts[group]} {group} macros ({master}), planned {low}"
                            + (f" to {high}" if high != low else ""))
    figure = (f"{len(design.macros)} macros (" + ", ".join(f"{counts[group]} {group}" for group in MACRO_GROUPS)
              + f"): {len(problems)} off the plan")
    report.line("orientation", figure, not problems, problems)


def check_macro_logic(design, report, _root):
    if not design.macros:
        raise SettingError("the database has no macros")
    unplaced = [inst for inst in design.cells if not inst.isPlaced()]
    if unplaced:
        report.fail("macro_logic", f"{len(unplaced)} standard cells are not placed, so the side of the logic is unknown")
        return
    problems = []
    for inst in sorted(design.macros, key=lambda item: item.getName()):
        facing = pin_facing(inst)
        box = box_of(inst.getBBox())
        neighbours = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL" or net.getSigType() != "SIGNAL":
                continue
            # Clock and broadcast nets reach the whole domain and say nothing about the side.
            if iterm.getMTerm().getName().endswith("clk") or net.getITermCount() > FANOUT_LIMIT:
                continue
            for other in net.getITerms():
                cell = other.getInst()
                if cell.getMaster().isBlock() or not cell.isPlaced():
                    continue
                neighbours[cell.getName()] = centre(box_of(cell.getBBox()))
        if not neighbours:
            problems.append(f"{inst.getName()} has no placed cell on its pins")
            continue
        logic_x = sum(x for x, _ in neighbours.values()) / len(neighbours)
        logic_y = sum(y for _, y in neighbours.values()) / len(neighbours)
        middle_x, middle_y = centre(box)
        side = {"east": logic_x > middle_x, "west": logic_x < middle_x,
                "north": logic_y > middle_y, "south": logic_y < middle_y}.get(facing, False)
        if not side:
            problems.append(f"{inst.getName()}: pins face {facing}, its {len(neighbours)} cells centre at "
                            f"({design.microns(logic_x):.1f}, {design.microns(logic_y):.1f}) um")
    figure = f"{len(design.macros)} macros, {len(problems)} with their logic behind the pins"
    report.line("macro_logic", figure, not problems, problems)


# PINS
def check_pins(design, report, _root):
    die = need_outline(design, "die")
    allowed = {
        "notch": {"notch south inner edge", "notch west inner edge"},
        "west": {"west"},
        "south": {"south"},
    }
    problems = []
    counts = {side: 0 for side, _ in PIN_SIDES}
    for bterm in sorted(design.block.getBTerms(), key=lambda item: item.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        sides = [side for side, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(sides) != 1:
            problems.append(f"{name} has no side in the plan")
            continue
        side = sides[0]
        boxes = [box_of(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            edges = die.edges_of(box)
            if not set(edges) & allowed[side]:
                problems.append(f"{name} lies on {', '.join(edges) if edges else 'no edge of the L'}, planned {side}")
                break
        else:
            counts[side] += 1
    figure = ", ".join(f"{counts[side]} on the {side}" for side, _ in PIN_SIDES) + f", {len(problems)} off their side"
    report.line("pins", figure, not problems, problems)


# LAYERS
def check_routing_layers(design, report, root):
    settings = routing_settings(root)
    low = design.block.getMinRoutingLayer()
    high = design.block.getMaxRoutingLayer()
    if high > 0:
        names = {layer.getRoutingLevel(): layer.getName() for layer in design.tech.getLayers()
                 if layer.getRoutingLevel() > 0}
        settings.append((f"{design.path.name}", names.get(low, str(low)), names.get(high, str(high))))
    if not settings:
        report.fail("routing_layers", "no set_routing_layers or MIN/MAX_ROUTING_LAYER in flow/ and none in the database")
        return
    problems = [f"{source}: {first}-{last}" for source, first, last in settings
                if first not in SIGNAL_LAYERS or last not in SIGNAL_LAYERS]
    figure = "; ".join(f"{source} {first}-{last}" for source, first, last in settings)
    report.line("routing_layers", figure + f", allowed M1-M7", not problems, problems)


def check_power_grid(design, report, _root):
    problems = []
    straps = set()
    rails = set()
    pin_layers = set()
    supplies = [net for net in design.block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        report.fail("power_grid", "no supply nets")
        return
    for net in supplies:
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                kind = shape.getWireShapeType()
                layer = shape.getTechLayer().getName()
                if kind == "STRIPE":
                    straps.add(layer)
                elif kind == "FOLLOWPIN":
                    rails.add(layer)
        layers = {shape.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins()
                  for shape in bpin.getBoxes()}
        if not layers:
            problems.append(f"{net.getName()} has no block pin")
        pin_layers |= layers
    if straps != STRAP_LAYERS:
        problems.append(f"straps on {', '.join(sorted(straps)) or 'no layer'}, planned M5, M6 and M7")
    if not rails or not rails <= RAIL_LAYERS:
        problems.append(f"rails on {', '.join(sorted(rails)) or 'no layer'}, planned M1 and M2")
    if pin_layers and pin_layers != {SUPPLY_PIN_LAYER}:
        problems.append(f"supply pins on {', '.join(sorted(pin_layers))}, planned M7")
    figure = (f"{', '.join(net.getName() for net in supplies)}: straps {'/'.join(sorted(straps)) or '-'}, "
              f"rails {'/'.join(sorted(rails)) or '-'}, block pins {'/'.join(sorted(pin_layers)) or '-'}")
    report.line("power_grid", figure, not problems, problems)


# SCAN
class Netlist:
    def __init__(self, design):
        self.design = design
        self.sources = {}

    @staticmethod
    def output(inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return outputs[0] if len(outputs) == 1 else None

    def loads(self, net, depth=0):
        # Scan inputs and ports reached from a net, through buffers and inverters.
        found = []
        if net is None or depth > 32:
            return found
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif BUFFER.match(master) or (OUTPUT_GATE.match(master) and self.gated_by_test_mode(inst, iterm)):
                out = self.output(inst)
                if out is not None:
                    found += self.loads(out.getNet(), depth + 1)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        return found

    def gated_by_test_mode(self, inst, through):
        # The AND gate that holds scan_out low in functional mode passes the chain when its other input is test_mode.
        others = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and iterm.getMTerm().getName() != through.getMTerm().getName()]
        return len(others) == 1 and self.drivers(others[0].getNet()) == {"test_mode"}

    def drivers(self, net, through=BUFFER, depth=0):
        # Ports and flops that drive a net, through buffers and inverters.
        if net is None or depth > 32:
            return set()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if through.match(inst.getMaster().getName()):
                for other in inst.getITerms():
                    if other.isInputSignal():
                        found |= self.drivers(other.getNet(), through, depth + 1)
            else:
                found.add(f"cell {inst.getMaster().getName()}")
        return found

    def clock_sources(self, net, depth=0):
        # Ports behind a clock pin. Clock gates are followed on CLK, other cells on every input.
        if net is None:
            return frozenset()
        key = net.getName()
        if key in self.sources:
            return self.sources[key]
        self.sources[key] = frozenset()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if FLOP.match(master) or LATCH.match(master) or inst.getMaster().isBlock():
                found.add(f"output of {inst.getName()}")
            elif depth > 64:
                found.add("a deep cone")
            elif CLOCK_GATE.match(master):
                found |= self.clock_sources(inst.findITerm("CLK").getNet(), depth + 1)
            else:
                for other in inst.getITerms():
                    if other.isInputSignal():
                        found |= self.clock_sources(other.getNet(), depth + 1)
        self.sources[key] = frozenset(found)
        return self.sources[key]

    def domain(self, flop):
        clock = flop.findITerm("CLK")
        sources = self.clock_sources(clock.getNet() if clock else None)
        domains = sorted(source for source in sources if source in CHAINS)
        if len(domains) == 1:
            return domains[0]
        if not domains:
            return "unclocked (" + ", ".join(sorted(sources)) + ")"
        return "mixed (" + ", ".join(domains) + ")"


def first_stage(inst, top):
    # A flat database keeps only the instance path, so the register name alone decides there.
    leaf = inst.getName().rsplit("/", 1)[-1]
    module = inst.getModule()
    module_name = module.getName() if module is not None else top
    for module_prefix, register in FIRST_STAGES:
        if re.match(rf"{register}(\W|$)", leaf) and (module_name == top or module_name.startswith(module_prefix)):
            return True
    return False


def check_scan(design, report, _root):
    flops = [inst for inst in design.cells if FLOP.match(inst.getMaster().getName())]
    latches = [inst for inst in design.cells if LATCH.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    masters = sorted({inst.getMaster().getName() for inst in plain})
    problems = [f"{len(plain)} flops are not scan flops ({', '.join(masters[:6])})"] if plain else []
    problems += [f"{len(latches)} latches"] if latches else []
    report.line("scan_flops", f"{len(flops)} flops, {len(flops) - len(plain)} SDFH, {len(latches)} latches",
                bool(flops) and not problems, problems if flops else ["no flip-flops in the database"])

    netlist = Netlist(design)
    scan_ins = sorted((bterm for bterm in design.block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                      key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    scan_outs = {bterm.getName() for bterm in design.block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())}
    if not scan_ins or not scan_outs:
        report.fail("scan_chains", "no scan_in[*] or scan_out[*] ports")
        return
    starts = {bterm.getName(): netlist.loads(bterm.getNet()) for bterm in scan_ins}
    if not any(kind == "flop" for found in starts.values() for kind, _ in found):
        print(f"{'scan_chains':<16} not stitched yet: no scan input reaches a scan flop, so only the swap is judged")
        return

    # CHAINS
    problems = []
    chains = []
    on_chain = set()
    ends = set()
    for bterm in scan_ins:
        name = bterm.getName()
        members = []
        found = starts[name]
        end = None
        while True:
            flops_next = [inst for kind, inst in found if kind == "flop"]
            ports_next = [port for kind, port in found if kind == "port" and port in scan_outs]
            if len(flops_next) + len(ports_next) != 1:
                what = ", ".join([inst.getName() for inst in flops_next] + ports_next) or "nothing"
                last = members[-1].getName() if members else name
                problems.append(f"chain from {name} forks or stops after {last} (reaches {what})")
                break
            if ports_next:
                end = ports_next[0]
                break
            flop = flops_next[0]
            if flop.getName() in on_chain:
                problems.append(f"chain from {name} meets {flop.getName()} a second time")
                break
            on_chain.add(flop.getName())
            members.append(flop)
            out = netlist.output(flop)
            found = netlist.loads(out.getNet() if out is not None else None)
        if end is not None and end in ends:
            problems.append(f"{end} ends two chains")
        if end is not None:
            ends.add(end)
        chains.append((name, end, members))

    # DOMAINS AND ENDS
    counts = {}
    lengths = {}
    top = design.block.getTopModule().getName() if design.block.getTopModule() else design.block.getName()
    stages = [inst for inst in flops if first_stage(inst, top)]
    crossing = []
    bad_ends = []
    for name, end, members in chains:
        if not members:
            problems.append(f"chain from {name} holds no flop")
            continue
        domains = {netlist.domain(flop) for flop in members}
        if len(domains) != 1:
            crossing.append(f"chain from {name} crosses {', '.join(sorted(domains))}")
            continue
        domain = domains.pop()
        counts[domain] = counts.get(domain, 0) + 1
        lengths.setdefault(domain, []).append(len(members))
        if first_stage(members[-1], top):
            bad_ends.append(f"chain from {name} ends on synchronizer first stage {members[-1].getName()}")
    for domain, expected in CHAINS.items():
        if counts.get(domain, 0) != expected:
            problems.append(f"{counts.get(domain, 0)} chains on {domain}, planned {expected}")
    for domain in counts:
        if domain not in CHAINS:
            problems.append(f"{counts[domain]} chains on {domain}")
    missed = [inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
              and inst.getName() not in on_chain]
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, for example {missed[0]}")
    figure = (f"{len(chains)} chains, " + ", ".join(f"{counts.get(domain, 0)} {domain}" for domain in CHAINS)
              + f", {len(on_chain)} flops stitched")
    report.line("scan_chains", figure, not problems, problems)
    report.line("scan_domains", f"{len(crossing)} of {len(chains)} chains cross domains", not crossing, crossing)
    if not stages:
        report.fail("scan_ends", "found no synchronizer first stage (sync_stage1, pin_stage1) to judge")
    else:
        report.line("scan_ends", f"{len(bad_ends)} chains end on one of {len(stages)} synchronizer first stages",
                    not bad_ends, bad_ends)
    spread = {domain: (min(values), max(values)) for domain, values in sorted(lengths.items())}
    unbalanced = [f"{domain} chains hold {low} to {high} flops" for domain, (low, high) in spread.items()
                  if high - low > 1]
    figure = "lengths " + ", ".join(f"{domain} {low}..{high}" for domain, (low, high) in spread.items())
    report.line("scan_balance", figure, bool(spread) and not unbalanced, unbalanced)

    enables = {}
    for flop in on_chain:
        enable = design.block.findInst(flop).findITerm("SE")
        key = ", ".join(sorted(netlist.drivers(enable.getNet() if enable else None)))
        enables[key] = enables.get(key, 0) + 1
    wrong = [f"{count} flops take SE from {key or 'nothing'}" for key, count in enables.items() if key != "scan_en"]
    report.line("scan_enable", f"{enables.get('scan_en', 0)} of {len(on_chain)} stitched flops on scan_en", not wrong,
                wrong)


# ABSTRACT
def lef_tokens(text):
    text = re.sub(r"#.*", "", text)
    return text.replace(";", " ; ").split()


def read_abstract(path, name):
    tokens = lef_tokens(path.read_text())
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = []
    inside = port = obs = False
    pin = layer = None
    index = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            inside = tokens[index + 1] == name
            index += 2
            continue
        if not inside:
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "PIN":
            pin = following
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            index += 2
        elif token == "PORT":
            port = True
            index += 1
        elif token == "OBS":
            obs = True
            layer = None
            index += 1
        elif token == "END":
            if port:
                port = False
                index += 1
            elif pin is not None and following == pin:
                pin = None
                index += 2
            elif obs:
                obs = False
                index += 1
            elif following == name:
                break
            else:
                index += 1
        else:
            words, index = statement(index)
            if token == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif token == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif token == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif token == "LAYER":
                layer = words[1]
            elif token in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if token == "RECT":
                    numbers = numbers[-4:]
                points = [(numbers[k] + origin[0], numbers[k + 1] + origin[1]) for k in range(0, len(numbers) - 1, 2)]
                shape = (layer, token, points)
                if obs:
                    obstructions.append(shape)
                elif pin is not None:
                    pins[pin]["shapes"].append(shape)
    if size is None:
        raise SettingError(f"{path} has no macro {name} with a SIZE")
    return size, pins, obstructions


def shape_box(points, um):
    xs = [round(x * um) for x, _ in points]
    ys = [round(y * um) for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_abstract(design, report, _root, lef):
    die = need_outline(design, "die")
    if lef is None:
        raise SettingError("no --lef given")
    if not lef.is_file():
        raise SettingError(f"{lef}: no such LEF")
    name = design.block.getName()
    size, pins, obstructions = read_abstract(lef, name)
    um = design.um
    problems = []
    width, height = round(size[0] * um), round(size[1] * um)
    if (width, height) != (die.x1 - die.x0, die.y1 - die.y0):
        problems.append(f"SIZE {size[0]:g} x {size[1]:g} um differs from the die box")

    # The abstract's origin is the die's lower left corner.
    shift = (die.x0, die.y0)

    def placed(points):
        box = shape_box(points, um)
        return (box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1])

    overlap = []
    for layer, kind, points in obstructions:
        if (layer or "").upper() == "OVERLAP":
            if kind == "POLYGON":
                outline, reason = Outline.from_points([(round(x * um) + shift[0], round(y * um) + shift[1])
                                                       for x, y in points])
                if outline is None or (outline.x0, outline.y0, outline.x1, outline.y1, outline.xi, outline.yi) != (
                        die.x0, die.y0, die.x1, die.y1, die.xi, die.yi):
                    problems.append("the OVERLAP polygon is not the die L")
                overlap.append(None)
            else:
                overlap.append(placed(points))
        elif overlaps(placed(points), die.notch()):
            problems.append(f"obstruction on {layer} in the notch")
    boxes = [box for box in overlap if box is not None]
    if not overlap:
        problems.append("no OVERLAP shape")
    elif boxes and (union_area(boxes) != die.area() or any(overlaps(box, die.notch()) for box in boxes)):
        problems.append("the OVERLAP rectangles do not make the die L")

    # The top level must route nothing over the block on any layer that the block routes on.
    covered = {(layer or "").upper() for layer, _, _ in obstructions}
    for layer in SIGNAL_LAYERS:
        if layer.upper() not in covered:
            problems.append(f"no obstruction on {layer}")

    # Each port of the database is a pin of the abstract, on the same layer and with the same shape.
    for bterm in sorted(design.block.getBTerms(), key=lambda item: item.getName()):
        pin_name = bterm.getName()
        if pin_name not in pins:
            problems.append(f"pin {pin_name} is missing")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = {(layer, placed(points)) for layer, _, points in pins[pin_name]["shapes"]}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                wanted = (layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if wanted not in shapes:
                    layers = "/".join(sorted({layer for layer, _ in shapes})) or "no layer"
                    problems.append(f"pin {pin_name} is on {layers} in the abstract, not as placed on {layer}")

    off = 0
    for pin_name, pin in sorted(pins.items()):
        for layer, _, points in pin["shapes"]:
            box = placed(points)
            supply = pin["use"] in ("POWER", "GROUND")
            if not die.contains(box) or (not supply and not die.edges_of(box)):
                problems.append(f"pin {pin_name} on {layer} lies off the L boundary")
                off += 1
                break
    figure = (f"{lef.name}: {size[0]:g} x {size[1]:g} um, {len(overlap)} OVERLAP shapes, {len(obstructions)} "
              f"obstructions, {len(pins)} pins, {off} off the L")
    report.line("abstract", figure, not problems, problems)


CHECKS = {
    "outline": check_outline,
    "notch": check_notch,
    "utilization": check_utilization,
    "halo": check_halo,
    "macro_inside": check_macro_inside,
    "orientation": check_orientation,
    "macro_logic": check_macro_logic,
    "pins": check_pins,
    "routing_layers": check_routing_layers,
    "power_grid": check_power_grid,
    "scan": check_scan,
    "abstract": check_abstract,
}


def main(arguments):
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/3_place.odb"))
    parser.add_argument("--floorplan", help="database for the utilization (default: 2_floorplan.odb beside it)")
    parser.add_argument("--root", default=str(ROOT), help="project whose flow/ settings are read")
    parser.add_argument("--lef", help="abstract of the block, judged when given")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    options = parser.parse_args(arguments)

    selected = [name for name in CHECKS if name != "abstract" or options.lef]
    if options.only:
        selected = options.only.split(",")
        unknown = [name for name in selected if name not in CHECKS]
        if unknown:
            print(f"check_floorplan: unknown check {', '.join(unknown)}")
            return 2

    try:
        import odb  # noqa: F401
    except ImportError:
        print("check_floorplan: needs OpenROAD's Python (openroad -python -exit scripts/check_floorplan.py -- ...)")
        return 2

    root = pathlib.Path(options.root)
    database = pathlib.Path(options.database)
    try:
        design = Design(database)
        floorplan = design
        if "utilization" in selected:
            floorplan_path = pathlib.Path(options.floorplan) if options.floorplan else database.with_name("2_floorplan.odb")
            if floorplan_path.resolve() != database.resolve():
                floorplan = Design(floorplan_path)
    except (FileNotFoundError, RuntimeError) as error:
        print(f"check_floorplan: {error}")
        return 2
    print(f"check_floorplan: {database}")

    report = Report()
    for name in selected:
        try:
            if name == "utilization":
                check_utilization(design, report, root, floorplan)
            elif name == "abstract":
                check_abstract(design, report, root, pathlib.Path(options.lef) if options.lef else None)
            else:
                CHECKS[name](design, report, root)
        except SettingError as error:
            report.fail(name, f"cannot judge: {error}")
    if "abstract" not in selected:
        print(f"{'abstract':<16} not judged: no --lef given")
    print(f"check_floorplan: {report.count - len(report.failed)} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    sys.exit(main(arguments))
