import os
import pathlib
import sys

import odb

LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
UM = 1000

# OUTLINE
# A 21.6 um box whose notch is exactly 40% by 45%, and a core inset by 1.08 um.
DIE = [(0, 0), (21.6, 0), (21.6, 11.88), (12.96, 11.88), (12.96, 21.6), (0, 21.6)]
CORE = [(1.08, 1.08), (20.52, 1.08), (20.52, 10.8), (11.88, 10.8), (11.88, 20.52), (1.08, 20.52)]
RECTANGLE_DIE = [(0, 0), (21.6, 0), (21.6, 21.6), (0, 21.6)]
RECTANGLE_CORE = [(1.08, 1.08), (20.52, 1.08), (20.52, 20.52), (1.08, 20.52)]

# PINS
# Each pin box starts on its edge and reaches 0.096 um into the die.
PINS = {
    "core_clk": ("notch west", 16.2),
    "ref_valid": ("notch south", 16.2),
    "fb_clk": ("west", 5.4),
    "apb_clk": ("south", 16.2),
    "irq": ("south", 17.28),
    "scan_en": ("south", 18.36),
    "scan_in[0]": ("south", 5.4),
    "scan_in[1]": ("south", 6.48),
    "scan_out[0]": ("south", 7.56),
    "scan_out[1]": ("south", 8.64),
}


def dbu(value):
    return int(round(value * UM))


def polygon(points):
    return odb.Polygon(odb.Points([odb.Point(dbu(x), dbu(y)) for x, y in points]))


def pin_box(edge, along):
    depth = 0.096
    half = 0.012
    if edge == "south":
        return (along - half, 0, along + half, depth)
    if edge == "west":
        return (0, along - half, depth, along + half)
    if edge == "north":
        return (along - half, 21.6 - depth, along + half, 21.6)
    if edge == "notch west":
        return (12.96 - depth, along - half, 12.96, along + half)
    if edge == "notch south":
        return (along - half, 11.88 - depth, along + half, 11.88)
    raise ValueError(edge)


def build(path, variant):
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF / "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, str(LEF / "fakeram7_64x28.lef"))
    tech = db.getTech()
    block = odb.dbBlock.create(odb.dbChip.create(db, tech), "lomond_dpdo")
    rectangle = variant == "rectangle"
    block.setDieArea(polygon(RECTANGLE_DIE if rectangle else DIE))
    block.setCoreArea(polygon(RECTANGLE_CORE if rectangle else CORE))

    # ROWS
    site = db.findMaster("DFFHQNx1_ASAP7_75t_R").getSite()
    y = 1.08
    while y + 0.27 <= 20.52 + 1e-6:
        right = 20.52 if rectangle or y + 0.27 <= 10.8 + 1e-6 else 11.88
        sites = int(round((right - 1.08) / 0.054))
        odb.dbRow_create(block, f"ROW_{len(block.getRows())}", site, dbu(1.08), dbu(y), "R0", "HORIZONTAL", sites,
                         site.getWidth())
        y += 0.27

    # PORTS
    layer = tech.findLayer("M5")
    nets = {}
    for name, (edge, along) in PINS.items():
        if variant == "wrong_pin" and name == "irq":
            edge = "north"
        net = odb.dbNet.create(block, name.replace("[", "_").replace("]", ""))
        nets[name] = net
        bterm = odb.dbBTerm.create(net, name)
        bterm.setIoType("OUTPUT" if name.startswith(("scan_out", "irq")) else "INPUT")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, *[dbu(value) for value in pin_box(edge, along)])
        bpin.setPlacementStatus("PLACED")

    # MACRO
    macro = odb.dbInst.create(block, db.findMaster("fakeram7_64x28"), "u_residual/u_coef_ram/u_macro")
    macro.setOrient("R0")
    macro.setLocation(dbu(2.16), dbu(2.16))
    macro.setPlacementStatus("FIRM")

    # SCAN FLOPS
    # Two chains: core, core on the first and core, fb on the second when the chain crosses domains.
    clocks = {"core": nets["core_clk"], "fb": nets["fb_clk"]}
    domains = ["core", "core", "core", "fb" if variant == "crossing_chain" else "core"]
    flops = []
    # The first chain holds a synchronizer's first stage, at its end when the chain ends there.
    names = [f"u_flop_{index}" for index in range(4)]
    names[1 if variant == "synchronizer_end" else 0] = "u_sync/sync_stage1$_DFF_P_"
    for index, domain in enumerate(domains):
        flop = odb.dbInst.create(block, db.findMaster("SDFHx1_ASAP7_75t_R"), names[index])
        flop.setLocation(dbu(1.08 + 2.7 * index), dbu(18.9))
        flop.setPlacementStatus("PLACED")
        flop.findITerm("CLK").connect(clocks[domain])
        flop.findITerm("SE").connect(nets["scan_en"])
        flops.append(flop)
    for chain, (first, second) in enumerate([(flops[0], flops[1]), (flops[2], flops[3])]):
        first.findITerm("SI").connect(nets[f"scan_in[{chain}]"])
        link = odb.dbNet.create(block, f"chain_{chain}")
        first.findITerm("QN").connect(link)
        second.findITerm("SI").connect(link)
        second.findITerm("QN").connect(nets[f"scan_out[{chain}]"])

    # CELLS
    cells = [("u_buffer", 19.44, 5.4)]
    if variant == "notch_cell":
        cells.append(("u_in_notch", 16.2, 16.2))
    if variant == "halo_cell":
        cells.append(("u_in_halo", 17.82, 5.4))
    for name, x, y in cells:
        cell = odb.dbInst.create(block, db.findMaster("BUFx2_ASAP7_75t_R"), name)
        cell.setLocation(dbu(x), dbu(y))
        cell.setPlacementStatus("PLACED")

    odb.write_db(db, str(path))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    folder = pathlib.Path(arguments[0])
    for variant in arguments[1:]:
        build(folder / f"{variant}.odb", variant)
