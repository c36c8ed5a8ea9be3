import ctypes
import os
import pathlib
import re
import sys
import tempfile

import pya

# The KLayout reader only prints what it drops. This DEF units note is expected, because the platform's layer setup
# reads LEF and DEF on the 0.25 nm grid of the cell GDS.
EXPECTED_WARNINGS = [re.compile(r"^Warning: DEF UNITS does not match reader DBU")]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def platform_variables(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).split()
    for name in ("DESIGN_NAME", "TECH_LEF", "SC_LEF", "GDS_FILES", "KLAYOUT_TECH_FILE"):
        if not found.get(name):
            fail(f"{path} gives no {name}")
    return found


def read_logged(layout, path, options):
    # Reader warnings go straight to the process's stdout and stderr, so both are caught in a file around the read.
    sys.stdout.flush()
    sys.stderr.flush()
    saved = (os.dup(1), os.dup(2))
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            ctypes.CDLL(None).fflush(None)
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        capture.seek(0)
        return capture.read().splitlines()


def count_shapes(cell, index, recursive):
    if not recursive:
        return cell.shapes(index).size()
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def given(name):
    value = globals().get(name)
    if not value:
        fail(f"no -rd {name}=... on the klayout command line")
    return value


def_file = given("def_file")
gds_file = given("gds_file")
variables = platform_variables(given("variables_file"))
design = variables["DESIGN_NAME"][0]
allow_empty = " ".join(variables.get("GDS_ALLOW_EMPTY", []))

# TECHNOLOGY
# The platform's .lyt names its LEF files relative to the DEF's folder. Every LEF is given here by its absolute path,
# because a LEF that is not found costs the GDS its LEF vias with nothing but a warning.
lef_files = variables["TECH_LEF"] + variables["SC_LEF"] + variables.get("ADDITIONAL_LEFS", [])
for path in lef_files + variables["GDS_FILES"] + variables.get("GDS_LAYER_MAP", []):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
technology = pya.Technology()
technology.load(variables["KLAYOUT_TECH_FILE"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
if variables.get("GDS_LAYER_MAP"):
    lefdef.map_file = os.path.abspath(variables["GDS_LAYER_MAP"][0])
options.lefdef_config = lefdef

# DEF
layout = pya.Layout()
messages = read_logged(layout, def_file, options)
print("\n".join(messages))
unexpected = [line for line in messages if re.match(r"^\s*(warning|error)", line, re.IGNORECASE)
              and not any(pattern.match(line) for pattern in EXPECTED_WARNINGS)]
if unexpected:
    fail(f"the DEF read gave {len(unexpected)} warnings, so the layout would be incomplete")
if not layout.has_cell(design):
    fail(f"{def_file} holds no cell {design}")
top_index = layout.cell(design).cell_index()

# CELL VIEWS
# The LEF abstracts make way for the cells' own GDS. Vias keep the shapes that the LEF and the DEF give them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in variables["GDS_FILES"]:
    print(f"gds: cells from {path}")
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# EMPTY CELLS
# A master without GDS stays an empty cell. Only the masters that GDS_ALLOW_EMPTY names may (the fake SRAMs).
empty = sorted({cell.name for cell in stream.each_cell() if cell.is_empty()})
allowed = [name for name in empty if allow_empty and re.match(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
for name in allowed:
    print(f"gds: {name} has no GDS and stays empty (GDS_ALLOW_EMPTY {allow_empty})")
for name in missing:
    print(f"gds: {name} has no GDS")
if missing:
    fail(f"{len(missing)} masters have no GDS")

# The stream goes to a partial file that takes the final name only once it has passed the checks below.
partial = str(pathlib.Path(gds_file).with_suffix(".partial.gds"))
stream.write(partial)

# VIAS
# The written file is read back. Between two metal layers that both carry the DEF's own wires, the cut layer must
# carry vias.
layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if re.fullmatch(r"[MV]\d+", info.name or ""):
        layers[info.name] = (info.layer, info.datatype)
written = pya.Layout()
written.read(partial)
top = written.cell(design)
if top is None:
    fail(f"{partial} holds no cell {design}")
wires = {}
cuts = {}
for name, (number, datatype) in sorted(layers.items()):
    index = written.find_layer(number, datatype)
    if index is None:
        continue
    if name.startswith("M"):
        wires[int(name[1:])] = count_shapes(top, index, False)
    else:
        cuts[int(name[1:])] = count_shapes(top, index, True)
print("gds: level  wires in the top cell  cuts in all cells")
for level in sorted(set(wires) | set(cuts)):
    print(f"gds: {level:5d}  M{level} {wires.get(level, 0):17d}  V{level} {cuts.get(level, 0):14d}")
lost = [f"V{level}" for level in sorted(wires) if wires[level] and wires.get(level + 1) and not cuts.get(level)]
if not any(wires.values()):
    fail(f"{partial} has no wires in {design}")
if lost:
    fail(f"{partial} has no vias on {', '.join(lost)}")
os.replace(partial, gds_file)
print(f"gds: wrote {gds_file}")
