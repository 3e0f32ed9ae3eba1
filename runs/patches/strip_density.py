# Cell utilization and signal-pin density in vertical strips of a placed top.
# Run as: openroad -python -exit runs/patches/strip_density.py DATABASE X0,X1,...
# For each strip between two successive x values (um), the cells whose middles
# lie in it: their count, their area, that area over the strip's full core height
# (158.22 um, so a strip with SRAMs reads low), and their pins on signal nets per
# um2. Macros are left out. It stops on a database without rows or with no cell
# in any strip, so an empty or wrong database never reads as a sparse one.
import sys
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: strip_density.py DATABASE X0,X1,...")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    sys.exit("no rows in " + sys.argv[1])
low = min(r.getBBox().yMin() for r in rows) / dbu
high = max(r.getBBox().yMax() for r in rows) / dbu
height = high - low
edges = [float(v) for v in sys.argv[2].split(",")]
if len(edges) < 2 or edges != sorted(edges):
    sys.exit("strip edges must be two or more rising x values")
strips = [[0, 0.0, 0] for _ in edges[1:]]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    for i, (a, b) in enumerate(zip(edges, edges[1:])):
        if a <= x < b:
            strips[i][0] += 1
            strips[i][1] += master.getWidth() * master.getHeight() / dbu / dbu
            strips[i][2] += sum(1 for t in inst.getITerms()
                                if t.getNet() is not None and t.getNet().getSigType() == "SIGNAL")
            break
if not any(s[0] for s in strips):
    sys.exit("no cell in any strip")
print("strip (um)          cells   area (um2)   utilization   signal pins per um2")
for (a, b), (count, area, pins) in zip(zip(edges, edges[1:]), strips):
    full = (b - a) * height
    print("%7.2f to %7.2f  %6d  %10.0f  %11.1f%%  %19.1f" % (a, b, count, area, 100 * area / full, pins / full))
