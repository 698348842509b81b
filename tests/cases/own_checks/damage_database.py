# Damaged copies of a database for the own checks, one kind of damage each
import os
import sys

import odb
from openroad import Design, Tech

kind, database, output = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = block.getDataBase()
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]

if kind == "scan_si":
    # one scan flop takes its functional input as scan input, so its chain breaks in shift
    flop = sorted((inst for inst in logic if inst.getMaster().getName().startswith("SDFH")), key=lambda inst: inst.getName())[0]
    scan_net = flop.findITerm("SI").getNet()
    data_net = flop.findITerm("D").getNet()
    flop.findITerm("SI").connect(data_net)
    flop.findITerm("D").connect(scan_net)
    print(f"damage: {flop.getName()} has SI and D swapped")
    design.evalTclString(f"write_verilog {output}")
    sys.exit(0)

if kind == "slvt":
    # every third logic cell moves to its SLVT twin
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    design.evalTclString(f"read_lef -library {platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    swapped = 0
    for inst in logic[::3]:
        twin = db.findMaster(inst.getMaster().getName().replace("_ASAP7_75t_L", "_ASAP7_75t_SL"))
        if twin is not None and twin.getName().endswith("_SL"):
            inst.swapMaster(twin)
            swapped += 1
    print(f"damage: {swapped} of {len(logic)} cells swapped to SLVT")
elif kind == "outline":
    # the die grows 20% wider around the same core
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dx() * 6 // 5, die.yMax()))
    print(f"damage: die widened from {die.dx()} to {block.getDieArea().dx()} dbu")
elif kind == "extra_cells":
    # 2,000 unplaced buffers and as many decaps, only the buffers count
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    decap = db.findMaster("DECAPx2_ASAP7_75t_L")
    for index in range(2000):
        odb.dbInst_create(block, buffer, f"extra_buffer_{index}")
        odb.dbInst_create(block, decap, f"extra_decap_{index}")
    print("damage: 2000 buffers and 2000 decaps added")
else:
    sys.exit(f"unknown damage {kind}")
design.writeDb(output)
