# Standard-cell instances against the planned size
import os
import sys

from openroad import Design, Tech

database = sys.argv[1]
planned = int(sys.argv[2])


def result(passed, text):
    print(f"own-check instance_count: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not os.path.exists(database):
    result(False, f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# taps, fill and decap are physical only
cells = 0
physical = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
    elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        physical += 1
    else:
        cells += 1

result(cells <= planned, f"{cells} standard cells, {cells / planned:.3f} of the planned {planned}, besides {macros} macros and {physical} physical-only cells")
