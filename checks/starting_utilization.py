# Starting utilization and outline of the scan netlist at floorplan
import os
import sys

from openroad import Design, Tech

database = sys.argv[1]
target = float(sys.argv[2])
tolerance = float(sys.argv[3])
aspect_target = float(sys.argv[4])


def result(passed, text):
    print(f"own-check starting_utilization: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not os.path.exists(database):
    result(False, f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# cells of the scan netlist and the banks over the core, taps left out
cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += size
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        cell_area += size
core = block.getCoreArea()
die = block.getDieArea()
if core.dx() == 0 or die.dy() == 0:
    result(False, f"{database} has no core or die area")
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
aspect = die.dx() / die.dy()

# The outline comes from whole rows and sites, so the aspect may miss 3:2 by a fraction of a row.
utilization_ok = abs(utilization - target) <= tolerance
aspect_ok = abs(aspect - aspect_target) <= 0.01 * aspect_target
misses = [name for name, ok in (("utilization", utilization_ok), ("aspect", aspect_ok)) if not ok]
result(not misses,
       (f"misses {' and '.join(misses)}: " if misses else "") + f"{utilization:.2f}% of the core (target {target:g} +/- {tolerance:g}%), cells {cell_area / dbu / dbu:.1f} um2, macros {macro_area / dbu / dbu:.1f} um2, "
       f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.4f} (target {aspect_target:g} +/- 1%)")
