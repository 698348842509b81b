# Standard-cell density of each region of the floorplan on a placed database: openroad -python -exit
# flow/report_regions.py DB.odb. The regions follow the bank band: under it (the lanes, input,
# fallback, output and ring), beside it (west and east of the band), the link strip above it, and the
# channels between the facing banks of each pair. A region's free area leaves out the banks and their
# halos; its cell area is each standard cell's area inside it (taps and fill left out).
import os
import sys

from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: report_regions.py DB.odb")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = round(float(os.environ["MACRO_HALO_UM"]) * dbu)

banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
if len(banks) != 12:
    sys.exit(f"report_regions: {len(banks)} banks, where 12 were expected")
band_bottom = min(inst.getBBox().yMin() for inst in banks) - halo
band_top = max(inst.getBBox().yMax() for inst in banks) + halo
band_left = banks[0].getBBox().xMin() - halo
band_right = banks[-1].getBBox().xMax() + halo

regions = {
    "under the band": [(core.xMin(), core.yMin(), core.xMax(), band_bottom)],
    "beside the band": [(core.xMin(), band_bottom, band_left, band_top), (band_right, band_bottom, core.xMax(), band_top)],
    "link strip": [(core.xMin(), band_top, core.xMax(), core.yMax())],
    "bank channels": [],
}
for pair in range(6):
    west, east = banks[2 * pair].getBBox(), banks[2 * pair + 1].getBBox()
    regions["bank channels"].append((west.xMax() + halo, band_bottom, east.xMin() - halo, band_top))
# the gaps between pairs, where wider than the two halos
gaps = []
for pair in range(5):
    east, west = banks[2 * pair + 1].getBBox(), banks[2 * pair + 2].getBBox()
    if west.xMin() - halo > east.xMax() + halo:
        gaps.append((east.xMax() + halo, band_bottom, west.xMin() - halo, band_top))
if gaps:
    regions["between pairs"] = gaps

keep_outs = [(b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo) for b in (inst.getBBox() for inst in banks)]


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
        continue
    box = inst.getBBox()
    cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

total_cells = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
counted = 0
for name, boxes in regions.items():
    area = 0
    used = 0
    for box in boxes:
        if box[2] <= box[0] or box[3] <= box[1]:
            continue
        area += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, keep) for keep in keep_outs)
        used += sum(overlap(box, cell) for cell in cells)
    counted += used
    density = 100.0 * used / area if area else 0.0
    print(f"region {name}: free {area / dbu / dbu:.0f} um2, cells {used / dbu / dbu:.0f} um2, density {density:.1f}%")
print(f"regions: {len(cells)} cells, {total_cells / dbu / dbu:.0f} um2, {100.0 * counted / total_cells:.1f}% of it inside the regions")
