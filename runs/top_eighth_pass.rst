Top eighth pass
===============

We saw ``make signoff`` run to its end for the first time (run release-1) and
made its top the layout of record, widened the supply mesh on M8 and M9, and
tried two more changes against the crowding in the west end's north-west
corner at the global route. Slack is at
SS with 5% derates and the locked uncertainties, and hold is at FF. Overflow
is the global router's after three rounds of rip-up, counted by region from
its congestion report.

Release run
-----------

Run release-1 (``make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1
DETAIL_ROUTE_ITERATIONS=12`` in a clean clone of commit 598ca16) had reached
its sign-off runs when every run on the machine was stopped, which ended them.
We started the same command again in the same clone. Every stage's stamp
matched its inputs, so no stage ran again, and make went straight to the four
sign-off runs and our own checks:

.. code-block:: text

   signoff run signoff/farrow_tile.toml       SIGNOFF PASS, 27 passed
   signoff run signoff/farrow_tile_vt.toml    SIGNOFF PASS, 28 passed
   signoff run signoff/floating_ffe.toml      SIGNOFF FAIL: 21 passed; failed: record; open: mutants,
                                              routing, ir, drc, lvs, slack, clocks, electrical
   the same with the Vt-recovered tile        SIGNOFF FAIL, the same items

The lock check is not applicable in the clone, which has no lock folder beside
it. Both top runs fail only on ``record``: release-1 places the top afresh from
its own synthesis, while the layout of record then (top-17) kept top-14's
placement, and release-1's setup slack (-343.2 ps) lies 20.8 ps from the
recorded -322.4 ps, outside the 18.1 ps (2% of the period) that the check
allows. Every other miss is on the pending list. The product run (the top with
the Vt-recovered tile, ``-D tile=build/tile_vt``) also failed ``gds/cells``:
the top's GDS holds the tile of record, whose layout differs from the
recovered tile's.

Our own checks then ran on the product. The scan shift passed on both routed
levels (3 chains in the tile, 25 in the top), and flat timing failed with the
sign-off's own figures (-343.2 ps at slow, -37.3 ps at fast). Make stopped
there, before the targets check, so we ran ``make targets`` by hand in the
clone with the same databases. Every target passed:

.. code-block:: text

   farrow_tile (Vt-recovered)   utilization 58.3%, SLVT 1.3%, RVT 85.8%, TT leakage 18.2 uW
   floating_ffe                 utilization 54.6%, channels 3.02 um, pins 866 west and 665 east,
                                signal wires up to M7, SLVT 14.1%, RVT 83.8%,
                                TT leakage 1,676.1 uW (SRAMs 1,546.8 uW, an estimate),
                                main latency 5 cycles, floating latency 19 cycles

``make signoff`` exited with status 2 at 06:00 on December 25, after about 7 h 20
min before the stop and 2 h 8 min after the restart. Two faults of the release
target came out of it, and the target is changed for both:

- The checks ran in a make without ``-k``, so the first failing check stopped
  the rest. The release target now keeps going through every check.
- The product had no GDS of its own. ``make product`` now fills
  ``build/product/`` with the top's database, netlist and bump file and a GDS
  streamed from the top's DEF with the recovered tile's layout, and the
  product's sign-off reads that folder (``-D top=build/product``). The Vt ECO
  changes only the tile's cell masters, so nothing else of the top differs.

Run by hand in the clone with the patched release target, ``make product``
streamed the product's GDS in 28 s, and ``signoff run signoff/floating_ffe.toml
-D tile=build/tile_vt -D top=build/product --only drc`` then passed
``gds/cells``; its other drc items are the top's own, as in the runs above.
The release target with both changes has not yet run from a clean checkout.

Layout of record
----------------

No single command rebuilds top-17, which kept top-14's placement and took its
later stages from the scripts of several commits. Release-1 is what ``make
signoff`` builds at commit 598ca16, so it is now the top's layout of record,
with its figures recorded by ``signoff run signoff/floating_ffe.toml --record``
on the same layout, which ended in SIGNOFF OPEN (21 passed, every miss on the
pending list). Its routing is worse than top-17's:

.. code-block:: text

                                    top-17      release-1
   setup at SS (endpoints)          -322.4 ps (3,811)   -343.2 ps (2,109)
   hold at FF (endpoints)           -41.1 ps (680)      -37.3 ps (133)
   router violations (sign-off)     3,711       13,419
   LVS shorts                       101         171
   DRC rules failing, markers       13, 626     16, 2,027
   clock pins over 60 ps at TT      14          10 (worst 123.8 ps)
   pins over the slew limit at SS   1,017       1,304
   static drop, VDD                 46.0%       46.6%
   port registers' skew at SS       37.5 ps     34.8 ps

Of release-1's 13,419 router violations, 10,362 lie in the west end's
north-west corner (x < 80 um, y > 120 um), 2,846 in its south-west corner
(y < 40 um), 186 at the east edge and 25 elsewhere in the west end.

Supply mesh on M8 and M9
------------------------

Our own drop analysis of top-14 (``runs/top_fifth_pass.rst``) put most of the
static drop at the west end's SRAMs in the spread from the bumps through M8 and
M9. Neither layer carries signals at the top, so the flow now draws both as wide
as the spacing rules allow:

=====  ==========================================  ============================================
Layer  Before                                       Now
=====  ==========================================  ============================================
M8     rows of a VDD and a VSS strap, 0.544 um      the same rows, 0.99 um each, grown away
       each with 0.544 um between, every 28 um      from the 0.544 um gap between them
M9     1.6 um straps, pairs every 21.6 um           1.7 um straps, pairs every 5.4 um, 1.0 um
                                                    between straps
=====  ==========================================  ============================================

The rules behind the sizes are the technology LEF's spacing table: a strap of
1.0 um or wider needs 1.0 um beside a long neighbour, one under 1.0 um needs
0.5 um, and M8 is at most 2.0 um wide. The via stacks down to M5 keep their
seven rows of cuts, so their M6 and M7 pads are the same size as before, and
the tiles' feed points lie inside each stack's cuts. With 0.99 um rows, the
stacks' middles move 0.22 um from the points that the tile's own drop analysis
feeds, which stay within the stacks' 0.55 um of cuts.

Our analysis (OpenROAD's own, with the sign-off's per-instance power and the
bumps on M9 as the only sources) of the new mesh on top-14's placement:

.. code-block:: text

                                  VDD worst       VSS worst
   mesh of runs up to top-25      286 mV (40.9%)  271 mV
   M9 only, 1.7 um at 5.4 um      168 mV          151 mV
   M8 and M9 as now in the flow   149 mV (21.3%)  130 mV

These figures are our analysis of a placed database, not the sign-off's, and
the SRAMs' power in them is an estimate. The analysis was run by hand with
OpenROAD's ``analyze_power_grid`` and is not part of the repository, since it
serves only to choose the mesh; the sign-off's drop on a routed layout decides. The sign-off's figure on top-17 was
46.0%, against 40.9% from our analysis there, so the sign-off can be expected
to read somewhat more than 21%. Even with M8, M9 and their vias ideal, our
analysis read 58 mV (8.3%) on top-14, so the 1.5% limit needs more bumps over
the west end or more stacks down from M8 there, which take M6 and M7 from the
routing. The new mesh has not been through the DRC deck yet.

To see the sign-off's own figure, we drew the new M9 straps (1.7 um, pairs every
5.4 um, M8 unchanged) on a copy of release-1's routed database, with the old
cut array at every crossing of an M8 row, and ran ``signoff run
signoff/floating_ffe.toml -D top=build/mesh_eco --only ir`` on it
(``runs/patches/mesh_eco_m9.tcl``). Fed at the committed bump points, one
strap a bump, the drop fell from 46.6% to 39.6% on VDD and from 44.4% to 36.5%
on VSS. Fed on every strap under each pad, as the flow's finish stage writes
the points for the new mesh (``runs/patches/mesh_eco_m9_sources.py``, 336
points a rail), it read 26.9% on VDD (188 mV) and 24.1% on VSS, worst at the
same SRAM. Our own analysis had read 24.0% for M9 alone on top-14, so it tracks
the sign-off within three points here. The wider M8 rows are not in this trial,
since they would move the stacks' cuts under routed wires.

Run top-27 took the flow of commit e4c4b27 (with an inactive padding step) from the
floorplan to the global route (4 threads). Its supply check connects every
shape of both nets. The mesh changes the global router's capacity estimate
that global placement reads, so top-27 placed differently from top-20, though
all else was equal:

.. code-block:: text

   run       placed WNS  tree WNS / hold   route WNS / hold   overflow  NW     x 70-80  tiles
   top-20    -29.3       -49.3 / -1.0      -140.6 / -45.7     4,102     1,058  898      1,538
   top-27    -35.8       -81.5 / +0.5      -216.2 / -35.4     5,329     1,873  902      1,954

Top-20 and top-27 differ by a quarter in overflow and by 76 ps at the global
route from placement alone. Earlier single runs that differed by less than that
(``runs/top_seventh_pass.rst``) cannot be told apart from such scatter.

Read-address logic
------------------

In top-20, 1,094 cells stand in the strip of input registers and the north
band within 6 um of the west edge and above y = 120 um. Apart from the input
chains (195 port buffers, 199 hold cells and 45 registers), they are the
schedulers' logic: 428 of the 650 logic cells reach the SRAMs' read-address
pins within eight levels, and most of the rest feed the schedulers' own
registers. Each bank's read address comes from its tap scheduler's registers
through logic alone and reaches six SRAMs in three rows. The nets of that logic
are short but run upright along the 3.8 um strip, where the corner's vertical
overflow lies.

Run top-26 gave the schedulers and that logic (1,017 cells found by a sweep back
from the read-address pins) a fence of their own, 36.8 by 23.0 um, in the band
between the middle and the north SRAM row, centred on the address pins
(``runs/patches/top26_scheduler_fence.patch``):

.. code-block:: text

   run       placed WNS  tree WNS / hold   route WNS / hold   overflow
   top-20    -29.3       -49.3 / -1.0      -140.6 / -45.7     4,102
   top-26    -86.3       -100.6 / +1.6     -478.0 / -87.1     110,985

The fence held 4,254 cells (508 um2, 60%), and its nets to the word queues,
which fill the block's fence above and below it, crossed the SRAM rows on M5 to
M7. The overflow spread over the band and the rows beside it (x 10 to 60 um,
y 60 to 140 um), so top-26 was rejected. A second trial padded the same cells
by two sites a side with ``set_placement_padding -instances`` before global
placement. Its global placement log was identical line for line to the same
run without padding, so this OpenROAD's global placer does not read
per-instance padding (it takes only ``-pad_left`` and ``-pad_right`` for every
cell). That trial was stopped at detailed placement and the padding left out of
the flow.

Global placement is routability-driven already. In top-20 its 15 rounds lowered
the weighted congestion from 1.21 to 1.12, raised a group's target density step
by step to 1.0 while inflating the crowded cells, and ended with "could not
reach target". The fences of the west end stand at 62% at synthesis, and the
placer has no free area left in them to spread the corner into. The outline is
set by the 52% utilization and the 5:1 aspect, and one more band step would
take the top to about 47% (run top-11). The corner needs fewer cells or fewer
crossings there: a register between the schedulers and the SRAMs' read
addresses would let the address logic stand with the schedulers away from the
strip, but it changes the fetch schedule's timing, so it is an RTL change with
its own review.

Padding in the corners
----------------------

The detailed placer does read per-instance padding. Runs top-28 and top-29
started from top-27's global placement, so the three differ only from
legalization on: every cell in the outer SRAM rows' bands and beside those rows
(9,336 cells, x below the last pin-access channel, y above the north row's
foot or below the south row's top) got one site (top-28) or two (top-29) of
padding on each side at the first legalization of the detailed-placement stage
(``runs/patches/top28_corner_padding.patch``):

.. code-block:: text

   run       padding  placed WNS  tree WNS / hold   route WNS / hold   overflow  NW     x 70-80  west other  tiles
   top-27    none     -35.8       -81.5 / +0.5      -216.2 / -35.4     5,329     1,873  902      391         1,954
   top-28    1 site   -35.8       -80.7 / +0.4      -156.0 / -29.0     4,336     1,042  904      546         1,653
   top-29    2 sites  -35.8       -80.7 / -0.1      -134.6 / -38.1     4,917     1,032  901      906         1,840

One site took the north-west corner from 1,873 to 1,042 edges and the west
end as a whole from 3,375 to 2,683, and the global route's setup from -216.2 to
-156.0 ps. Two sites cleared the corner no further and pushed more overflow
into the rest of the west end. Padding lasts only for the session that sets it,
so run top-30 took top-28's placement and set the same padding again before
the clock tree's legalization:

.. code-block:: text

   run       tree WNS / hold   route WNS / hold   overflow  NW     x 70-80  west other  tiles
   top-28    -80.7 / +0.4      -156.0 / -29.0     4,336     1,042  904      546         1,653
   top-30    -91.1 / +0.4      -168.6 / -31.5     5,974     2,478  906      569         1,767

The corner came out worse, so the flow pads by one site at the detailed
placement stage alone (``pad_block_corners`` in ``flow/top/capacity.tcl``),
as top-28 did. The flow's form of the code, a procedure, ran once through the
detailed placement stage from top-27's global placement, and its log and
placement report are the same as top-28's.

Run top-31 took the flow with the padding from the floorplan (4 threads) and
stood the north SRAM row one strap pitch further east, as top-21 had
(``wide_strip_rows`` 1):

.. code-block:: text

   run       placed WNS  tree WNS / hold   route WNS / hold   overflow  NW   x 50-60  x 70-80  tiles
   top-31    -44.3       -63.6 / +0.7      -209.0 / -45.5     5,250     80   1,545    977      1,840

The wider strip cleared the north-west corner again, and the crowding moved to
the south row's last column again, so top-31 was rejected too.

Not run
-------

No detailed route this pass: none of the global routes meets our rule for
starting one (no overflow and timing nearly met). The ECO stage has still only
had its one trial on a copy of top-17. The committed bump file
(``signoff/floating_ffe_power.toml``) is release-1's, on the old M9 straps. The
flow's finish stage writes it anew from the new mesh, so the first routed run
of the current flow must commit its own copy, or the sign-off's ``rebuilt``
check fails.
