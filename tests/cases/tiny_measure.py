import os
import pathlib
import sys

import odb

LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
UM = 1000

# OUTLINE
DIE = [(0, 0), (21.6, 0), (21.6, 11.88), (12.96, 11.88), (12.96, 21.6), (0, 21.6)]
CORE = [(1.08, 1.08), (20.52, 1.08), (20.52, 10.8), (11.88, 10.8), (11.88, 20.52), (1.08, 20.52)]
TREE_DIE = [(0, 0), (43.2, 0), (43.2, 43.2), (0, 43.2)]


def dbu(value):
    return int(round(value * UM))


def polygon(points):
    return odb.Polygon(odb.Points([odb.Point(dbu(x), dbu(y)) for x, y in points]))


def new_block(lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF / "asap7_tech_1x_201209.lef"))
    for name in lefs:
        odb.read_lef(db, str(LEF / name))
    block = odb.dbBlock.create(odb.dbChip.create(db, db.getTech()), "lomond_dpdo")
    return db, block


def place(db, block, master, name, x, y, status="PLACED"):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus(status)
    return inst


# CELL MIX
# Twelve logic cells, hold buffers, one tap, two fill cells and the coefficient macro. The fill cells are SLVT, so
# counting them would move the SLVT figure.
def build_cells(path, variant):
    db, block = new_block(["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                           "fakeram7_64x28.lef"])
    block.setDieArea(polygon(DIE))
    if variant != "no_core":
        block.setCoreArea(polygon(CORE))

    place(db, block, "fakeram7_64x28", "u_residual/u_coef_ram/u_macro", 2.16, 2.16, "FIRM")
    place(db, block, "TAPCELL_ASAP7_75t_R", "TAP_0", 1.08, 1.08)
    place(db, block, "FILLER_ASAP7_75t_SL", "FILLER_0", 19.44, 1.08)
    place(db, block, "DECAPx10_ASAP7_75t_SL", "FILLER_1", 16.2, 1.08)

    slvt = 6 if variant == "slvt" else 3
    hold = 8 if variant == "hold" else 1
    cells = []
    for index in range(12):
        vt = "SL" if index < slvt else "R"
        cells.append((f"BUFx2_ASAP7_75t_{vt}", f"u_logic/u_buffer_{index}"))
    cells[-1] = ("SDFHx1_ASAP7_75t_R", "u_logic/state_q_reg")
    # Hold buffers keep the name that repair_timing gives them, at the top or inside a module.
    for index in range(hold):
        name = f"hold{index + 1}" if index % 2 == 0 else f"u_logic/hold{index + 1}"
        cells.append(("BUFx2_ASAP7_75t_R", name))
    # A cell whose name merely contains the word must not count.
    cells.append(("BUFx2_ASAP7_75t_R", "u_logic/threshold_q"))
    for index, (master, name) in enumerate(cells):
        place(db, block, master, name, 1.08 + 1.08 * (index % 9), 8.1 + 0.27 * (index // 9))

    odb.write_db(db, str(path))


# CLOCK TREES
# core_clk: a root buffer, three leaf buffers and a chain of buffers to one register that stands apart from the
# rest. The chain is four buffers long in the tree and sram_late variants and eight in the late one. The third leaf
# drives the coefficient macro alone, behind a chain of its own in the sram_late variant that makes the macro late.
# A clock gate on the trunk has two registers behind it. The late register has a bracket in its name, which the
# database keeps escaped as synthesis writes it.
CHAIN = {"tree": 4, "late": 8, "sram_late": 4}
RAM_CHAIN = 1


def build_tree(path, variant):
    db, block = new_block(["asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x28.lef"])
    block.setDieArea(polygon(TREE_DIE))
    block.setCoreArea(polygon([(1.08, 1.08), (42.12, 1.08), (42.12, 42.12), (1.08, 42.12)]))
    tech = db.getTech()
    nets = {}

    def net(name):
        if name not in nets:
            nets[name] = odb.dbNet.create(block, name)
        return nets[name]

    def connect(inst, pin, name):
        inst.findITerm(pin).connect(net(name))

    # PORTS
    layer = tech.findLayer("M5")
    for name, along in [("core_clk", 21.6), ("fb_clk", 10.8), ("apb_clk", 32.4)]:
        bterm = odb.dbBTerm.create(net(name), name)
        bterm.setIoType("INPUT")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, dbu(along - 0.012), 0, dbu(along + 0.012), dbu(0.096))
        bpin.setPlacementStatus("PLACED")
        net(name).setSigType("CLOCK")

    def buffer(name, master, x, y, source, sink):
        inst = place(db, block, master, name, x, y)
        connect(inst, "A", source)
        connect(inst, "Y", sink)
        return inst

    def flop(name, x, y, clock, data=None, out=None):
        inst = place(db, block, "SDFHx1_ASAP7_75t_R", name, x, y)
        connect(inst, "CLK", clock)
        if data:
            connect(inst, "D", data)
        if out:
            connect(inst, "QN", out)
        return inst

    # CORE CLOCK
    buffer("u_core_root", "BUFx4_ASAP7_75t_R", 21.6, 2.16, "core_clk", "core_trunk")
    buffer("u_core_leaf_0", "BUFx4_ASAP7_75t_R", 10.8, 21.6, "core_trunk", "core_leaf_0")
    buffer("u_core_leaf_1", "BUFx4_ASAP7_75t_R", 32.4, 21.6, "core_trunk", "core_leaf_1")
    ram_source = "core_trunk"
    for index in range(RAM_CHAIN if variant == "sram_late" else 0):
        buffer(f"u_ram_delay_{index}", "BUFx2_ASAP7_75t_R", 19.44, 29.16 + 1.08 * index, ram_source,
               f"ram_delay_{index}")
        ram_source = f"ram_delay_{index}"
    buffer("u_core_leaf_2", "BUFx12_ASAP7_75t_R", 10.8, 27.0, ram_source, "core_leaf_2")
    previous = "core_trunk"
    for index in range(CHAIN[variant]):
        buffer(f"u_core_delay_{index}", "BUFx2_ASAP7_75t_R", 21.6, 10.8 + 1.08 * index, previous, f"core_delay_{index}")
        previous = f"core_delay_{index}"

    flop("u_core_0", 8.64, 24.3, "core_leaf_0", out="core_q_0")
    flop("u_core_1", 10.8, 24.3, "core_leaf_0", data="late_q")
    flop("u_core_2", 12.96, 24.3, "core_leaf_0", out="ram_enable")
    flop("u_core_3", 8.64, 18.9, "core_leaf_0", data="ram_read")
    flop("gen_late\\[0\\].u_late", 21.6, 21.6, previous, data="core_q_0", out="late_q")
    flop("u_core_4", 30.24, 24.3, "core_leaf_1", out="gate_enable")
    flop("u_core_5", 34.56, 24.3, "core_leaf_1")

    ram = place(db, block, "fakeram7_64x28", "u_ram/u_macro", 12.96, 25.92, "FIRM")
    connect(ram, "clk", "core_leaf_2")
    connect(ram, "ce_in", "ram_enable")
    connect(ram, "rd_out[0]", "ram_read")

    gate = place(db, block, "ICGx1_ASAP7_75t_R", "u_gate/u_icg", 21.6, 32.4)
    connect(gate, "CLK", "core_trunk")
    connect(gate, "ENA", "gate_enable")
    connect(gate, "GCLK", "core_gated")
    flop("u_gated_0", 19.44, 34.56, "core_gated")
    flop("u_gated_1", 23.76, 34.56, "core_gated")

    # FEEDBACK AND APB CLOCKS
    buffer("u_fb_root", "BUFx4_ASAP7_75t_R", 10.8, 2.16, "fb_clk", "fb_leaf")
    flop("u_fb_0", 6.48, 8.64, "fb_leaf", out="fb_q")
    flop("u_fb_1", 8.64, 8.64, "fb_leaf", data="fb_q")
    buffer("u_apb_root", "BUFx4_ASAP7_75t_R", 32.4, 2.16, "apb_clk", "apb_leaf")
    flop("u_apb_0", 32.4, 6.48, "apb_leaf")

    odb.write_db(db, str(path))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    folder = pathlib.Path(arguments[0])
    for variant in arguments[1:]:
        if variant in CHAIN:
            build_tree(folder / f"{variant}.odb", variant)
        else:
            build_cells(folder / f"{variant}.odb", variant)
