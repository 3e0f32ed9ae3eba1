Top seventh pass
================

We took the whole flow once from a clean checkout with ``make signoff``
(run release-1), and tried six changes against the crowding in the west end,
each judged at the global route after the clock tree. Slack is at SS with 5%
derates and the locked uncertainties, and hold is at FF. Overflow is the global
router's after three rounds of rip-up, as in the earlier passes, counted by
region from its congestion report.

Release run
-----------

Run release-1 is ``make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1
DETAIL_ROUTE_ITERATIONS=12`` in a fresh clone of commit 598ca16. The tile
and its Vt recovery ECO took 66 minutes and came out bit for bit as the
tile of record (runs tile-5 and tile-6): their final netlists and the tile's
fast view have the same checksums. The top then ran from synthesis on the
floorplan of commit d1afe62. Its own placement gave a much worse global route
than top-17, which had kept top-14's placement:

.. code-block:: text

                                       top-17     release-1
   setup after placement, SS           -         -37.5 ps (TNS -603)
   setup after the tree, SS            -87.4 ps   -101.0 ps (TNS -14,726)
   global route: setup SS / hold FF    -261.4 / -39.0 ps   -346.6 / -31.8 ps
   overflow, whole top                 4,613      8,182
     north-west corner (x < 40, y > 136 um)   1,709   3,185
     south-west corner (x < 40, y < 20 um)    54      1,258
   router violations after round 3     7,925      18,691

The detailed-route stage (setup repair, rebalance, hold repair with 5,640
delay cells, 13 rounds) took 4 h 49 min, with rounds of up to 35 minutes at
the end, and kept 13,362 violations (top-17: 3,690):

.. code-block:: text

   round        0       1       2       3       4       5       6       7       8       9       10      11      12
   violations   59,785  29,953  29,964  18,691  16,234  15,512  14,892  14,602  14,373  14,164  13,700  13,617  13,362

On its extracted parasitics the stage reports setup -343.2 ps (TNS -81,599
ps) at SS and hold -37.3 ps at FF. The rebalance on the global route pushed
the gated branches to between 774 and 1,236 ps in its fourth round, against a
target of 836.7 ps, and its second round had a negative padding stage
(-31.4 ps). That is a weakness of flow/top/clock_balance.tcl, not yet traced.
The fill, GDS, views and sign-off runs of release-1 followed. In the clone,
``signoff run signoff/farrow_tile.toml`` ended in SIGNOFF PASS with 27 checks
passed and ``signoff/farrow_tile_vt.toml`` in SIGNOFF PASS with 28. The lock
check was not applicable there, since the clone has no lock folder beside it.
The top's two sign-off runs and our own checks had not finished when this
record was written, so ``make signoff`` has still not been seen to end.

Top ECO stage
-------------

The top now has a timing ECO stage on its routed database (``flow/top/eco.tcl``,
``make top-eco``, commit 59ed108), and finish reads its result. It repairs
slew, setup (unless ``SKIP_SETUP_REPAIR`` is set), hold in function and hold
in shift on the routed parasitics. It legalizes with every unchanged cell
locked, reroutes only the nets whose cells or pins changed, and honours
``DETAIL_ROUTE_ITERATIONS`` and ``ROUTE_VIOLATIONS_ALLOWED`` as the route stage
does. It was tried once, on a copy of top-17's routed database with two router
rounds and setup repair skipped (3 threads, 2 h 24 min):

.. code-block:: text

                          before (top-17)         after repair, before route   after route and extraction
   setup SS               -322.4 ps, 3,812 fail   -322.4 ps, 3,195 fail        -1,014.2 ps, 4,238 fail
   hold FF                -41.1 ps, 680 fail      +0.5 ps, 0 fail              -5.7 ps, 2 fail
   slew misses            1,084                   161                          509
   router violations      3,690                   -                            37,504

The repairs added 1,253 cells and rerouted 2,636 nets. Two router rounds are
far too few for a route with 3,690 violations already in it, and the detoured
nets cost the setup figure, so this trial shows only that the stage runs
through. Not run: ``make top-eco`` itself, finish and sign-off on its result,
setup repair in the stage, and a route with enough rounds.

Changes judged at the global route
----------------------------------

Every run below starts from the synthesized netlist of commit 6139d5f. All
except top-24 ran the flow from the floorplan at 4 threads. Top-24 started
from top-17's clock tree.

=========  ===================================================================
Run        Change against the flow of commit 598ca16
=========  ===================================================================
top-20     SRAM rows snapped toward the core's middle (north band 13.2 um, was
           11.4), and eight neighbouring write-mask pins share one tie (96 ties
           for 768)
top-21     top-20, with the north row one strap pitch further east, so that
           the input strip beside it is 8.3 um wide (3.8 um before), and that
           row's last channel added to the block's fence
top-22     top-20, with the SRAMs in three columns of four rows, and a strip
           of 18 um for the column that left
top-23     top-21, with one fence over the whole west end in place of the
           block's and the west fence
top-24     top-17's tree, with the delay cells of the main-path inputs moved
           from the input strip to their registers (471 chains turned round,
           port, buffer, long wire, delay cell, register)
top-25     top-20, with the north row one more grid step (2.16 um) to the
           south, for a north band of 15.3 um
=========  ===================================================================

.. code-block:: text

   run         placed WNS  tree WNS / hold   route WNS / hold    overflow  NW     SW     x 50-60
   release-1   -37.5       -101.0 / +1.1     -346.6 / -31.8      8,182     3,185  1,258  137
   top-20      -29.3       -49.3 / -1.0      -140.6 / -45.7      4,102     1,058  0      122
   top-21      -63.5       -78.8 / +1.6      -187.3 / -64.0      5,824     30     186    2,130
   top-22      -44.7       -79.2 / -0.7      -157.6 / -41.7      9,951     222    403    2,811
   top-23      -33.8       -211.8 / +1.9     -440.6 / -39.8      29,272    159    5,462  820
   top-24      (top-17)    (top-17)          -226.6 / -64.5      4,595     1,696  59     112
   top-25      -50.1       -98.9 / -6.8      -192.4 / -21.8      6,065     2,566  3      189

Top-20 is the best route so far from a fresh placement, and it also has the
best timing, so its two changes are now in the flow (commits d068919 and
b37ff8d). The separate write-mask ties had crowded the ends of the
pin-access channels. With one tie to eight pins, the top has 672 fewer cells.
Of top-20's overflow, 1,058 still lies in the north-west corner, where the
input strip meets the north band.

Top-21 cleared that corner, as the wider strip of top-18 had done, but the
crowding moved to the last column of the south row (x 45 to 60 um, y 0 to
35 um, mostly horizontal over the SRAM, where only M6 is free). The nets there
are taps[0]'s word-queue slots (1,189 of the overflowing gcells' nets) and
its rotator windows (540). The first tap's queue fills the south half of the
block and reaches its rotators in the west fence across that column. The
option stays in the floorplan as ``wide_strip_rows``, set to 0.

Top-22's four rows leave bands of about 10 um between them, and the queues'
traffic to the east crossed the columns there. Top-23 let the placer mix
queues and rotators in one fence, and it spread them over the whole west
end, with three times the overflow. Both were rejected. The fence boundary
between the block and the rotators is worth keeping.

Top-24 showed that the input strip's fill level is not what crowds the
north-west corner. With 471 delay cells out of the strip, that corner's
overflow fell only from 1,709 to 1,696. The corner's vertical demand comes
from nets that run between the north band and the channels and strip beside
the north row: the input chains, the scheduler's state and the queue slots.
Hold at the main-path registers became worse (-64.5 ps), so top-24 was
rejected too. A wider north band did not help either: top-25 put more of the
north band's logic into that corner (2,566 against top-20's 1,058). Each of
these runs is one placement, and the corners trade places from one placement
to the next, so a change is kept only where the whole west end improves.

Not run: a detailed route of top-20. With 4,102 edges of overflow and setup
at -140.6 ps on the global route, it does not yet meet our rule for starting
one. A route of about 3 hours would also not have ended before this pass
closed.
