#!/usr/bin/env python3
# The worst points of an analyze_power_grid voltage file: python3 flow/ir_worst.py NET.csv SUPPLY_V
# prints the largest drop, its place, layer and instance, and the next four places at least 5 um away.
import csv
import sys

if len(sys.argv) != 3:
    sys.exit("usage: ir_worst.py NET.csv SUPPLY_V")
supply = float(sys.argv[2])
points = []
with open(sys.argv[1]) as file:
    reader = csv.reader(file)
    header = next(reader, None)
    if header is None:
        sys.exit(f"{sys.argv[1]}: empty")
    columns = [name.strip().lower() for name in header]
    try:
        ii, ix, iy, il, iv = (columns.index(name) for name in ("instance", "x location", "y location", "layer", "voltage"))
    except ValueError:
        sys.exit(f"{sys.argv[1]}: unexpected header {header}")
    for row in reader:
        voltage = float(row[iv])
        drop = supply - voltage if supply > 0 else voltage
        points.append((drop, float(row[ix]), float(row[iy]), row[il].strip(), row[ii].strip()))
if not points:
    sys.exit(f"{sys.argv[1]}: no point")
points.sort(reverse=True)
reference = supply if supply > 0 else 0.7
shown = []
for drop, x, y, layer, inst in points:
    if all(abs(x - sx) + abs(y - sy) >= 5.0 for _, sx, sy, _, _ in shown):
        shown.append((drop, x, y, layer, inst))
    if len(shown) == 5:
        break
for drop, x, y, layer, inst in shown:
    print(f"{sys.argv[1]}: drop {1000 * drop:.1f} mV ({100 * drop / reference:.2f}%) at ({x:.2f}, {y:.2f}) um on {layer}, {inst or 'grid'}")
