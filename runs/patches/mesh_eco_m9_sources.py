"""Bump feed points on the trial's M9 straps, by the rule of flow/top/finish.tcl.

Straps: VSS from 1.2 um and VDD from 3.9 um, 1.7 um wide, a pair every 5.4 um. Bumps
on a 43.2 um grid from the middle of the first pair, VDD and VSS in a checkerboard,
16 um pads, each feeding every strap of its net under the pad at three points.
"""

STRAPS = {"VSS": [1.2 + 0.85 + k * 5.4 for k in range(147)],
          "VDD": [3.9 + 0.85 + k * 5.4 for k in range(147)]}
PITCH, PAD, DIE_WIDTH, DIE_HEIGHT = 43.2, 16.0, 794.016, 158.76

first = (STRAPS["VDD"][0] + STRAPS["VSS"][0]) / 2
points = {"VDD": [], "VSS": []}
column = 0
while first + column * PITCH < DIE_WIDTH:
    x = first + column * PITCH
    row = 0
    while (row + 0.5) * PITCH < DIE_HEIGHT:
        y = (row + 0.5) * PITCH
        net = "VSS" if (column + row) % 2 else "VDD"
        for strap in STRAPS[net]:
            if abs(strap - x) <= PAD / 2:
                for offset in (-0.375, 0.0, 0.375):
                    points[net].append((strap, y + offset * PAD))
        row += 1
    column += 1

print("# Bumps on the M9 straps of the mesh trial (runs/patches/mesh_eco_m9_sources.py).")
print()
print("[power]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in points[net]:
        print(f'    ["M9", {x:.3f}, {y:.3f}],')
    print("]")
