Die outline
===========

The specification asks for a 5:1 strip with the tiles at 58% utilization, the
top at 52% and plain channels of at most 10 um between the tiles. We derive
the outline from the measured cell areas of the RTL of commit 54e42ce.

Tile
----

Synthesis gives 6,725 um2 for the tile (56,127 cells), or 6,973 um2 once every
flop is its scan twin. Run tile-4 placed 7,116 um2 of cells, port buffers and
repairs included, taps aside. At 58% that asks for 12,268 um2 of core.

The tile spans the strip's height less a band of stage registers above and
below it, so its height is fixed by the strip and its width by the area. We
took a core of 83.808 x 149.04 um (12,491 um2, 57.0% used in tile-4), which is
a die of 84.672 x 149.58 um: whole row pairs in height, a multiple of the
0.432 um site and M5 pitch in width, and 0.432 um and one row of margin at the
edges so that no rail touches the die edge.

Top
---

The top's own cells come to 7,244 um2 as scan flops, and the twelve SRAMs to
2,809 um2, so 10,053 um2 in all. At 52% that asks for 19,332 um2 of the top's
core, outside the tile outlines.

Strip
-----

Eight tiles of 12,665 um2 and 19,332 um2 of top core make 120,652 um2. At 5:1
that is a strip of 776.7 x 155.3 um, and channels of 3.02 um take 3.3 um2 of
every 100 um2 of it.

The floorplan of run top-4 (``flow/top/floorplan.tcl``) makes the strip
794.016 x 158.760 um, with the 149.58 um tiles in one row, channels of 3.02 um
and bands of 4.32 um along the tiles above and below them. The bands hold the
stage registers of the paths that run along the strip, and they take about
6,000 um2 that the derivation above does not count. The top's utilization is
therefore 41.4%, short of the specification's 52%.

================================  ==================  ==================
Figure                            Derived             top-4 floorplan
================================  ==================  ==================
Strip                             776.7 x 155.3 um    794.0 x 158.8 um
Tile die                          84.672 x 149.58 um  84.672 x 149.58 um
Tile utilization                  58%                 57.0% (tile-4)
Top utilization                   52%                 41.4%
Channels                          at most 10 um       3.02 um
================================  ==================  ==================

A strip at 52% needs the bands narrower or gone, which would move the stage
registers into the channels and the ends, or a taller and narrower tile (about
81.9 x 154.7 um for bands of one row). Neither has been tried. The outline is
not yet in the locked limits.

The outline has stayed the same since. On the layout of record (run
release-1), ``make targets`` counts 13,267 um2 of the top's cells in the
24,307 um2 of core outside the tiles, 54.6%, within the specification's
52% +- 3. The cells grew from the 10,053 um2 above by the port and repair
buffers, the hold cells, the clock tree and the taps. The tile stands at 58.3%
(7,282 um2 in 12,491 um2).
