"""Count a detailed-route marker report by type, by layer and over the west end in 10 x 20 um cells."""

import collections
import re
import sys

types = collections.Counter()
layers = collections.Counter()
regions = collections.Counter()
cells = collections.Counter()
kind = None
for line in open(sys.argv[1]):
    match = re.match(r"violation type: (.*)", line)
    if match:
        kind = match.group(1).strip()
        continue
    match = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*[\d.]+,\s*[\d.]+\) on Layer (\S+)", line)
    if match and kind:
        x, y = float(match.group(1)), float(match.group(2))
        types[kind] += 1
        layers[match.group(3)] += 1
        if x < 80:
            regions["west end"] += 1
            cells[(int(x // 10), int(y // 20))] += 1
        elif x > 777:
            regions["east end"] += 1
        else:
            regions["tiles, bands and channels"] += 1
        kind = None
if kind is not None or not types:
    sys.exit(f"{sys.argv[1]}: no marker read, or a marker without its box")

print("markers", sum(types.values()), dict(regions))
print("by type", types.most_common())
print("by layer", layers.most_common())
print("y\\x " + " ".join("%6d" % (column * 10) for column in range(8)))
for row in reversed(range(8)):
    print("%3d " % (row * 20) + " ".join("%6d" % cells[(column, row)] for column in range(8)))
