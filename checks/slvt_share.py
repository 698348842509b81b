# Share of standard cells in the SLVT flavour, by count and by area
import os
import sys

from openroad import Design, Tech

database = sys.argv[1]
limit = float(sys.argv[2])


def result(passed, text):
    print(f"own-check slvt_share: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not os.path.exists(database):
    result(False, f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# logic cells only: banks, taps, fill and decap are left out
cells = 0
slvt_cells = 0
area = 0
slvt_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    size = master.getWidth() * master.getHeight()
    cells += 1
    area += size
    if master.getName().endswith("_SL"):
        slvt_cells += 1
        slvt_area += size
if cells == 0:
    result(False, f"no standard cells in {database}")

share = 100.0 * slvt_cells / cells
area_share = 100.0 * slvt_area / area
result(share <= limit, f"{share:.2f}% of {cells} cells are SLVT ({slvt_cells}), {area_share:.2f}% of their area, limit {limit:g}% of cells")
