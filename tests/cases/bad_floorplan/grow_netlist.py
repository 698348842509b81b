# Adds 2,000 unplaced flops to a copy of the scan netlist's database, which the utilization must catch
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

master = block.getDataBase().findMaster("SDFHx1_ASAP7_75t_L")
for index in range(2000):
    odb.dbInst_create(block, master, f"extra_flop_{index}")

design.writeDb(target)
